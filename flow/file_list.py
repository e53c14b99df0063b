#!/usr/bin/env python3
import argparse
import hashlib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="list the files of a folder with their sizes and SHA-256 sums")
    parser.add_argument("folder")
    parser.add_argument("--out", default="files.txt", help="name of the list inside the folder")
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    lines = []
    for path in sorted(folder.iterdir()):
        if path.name == arguments.out or not path.is_file():
            continue
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.stat().st_size:>12}  {path.name}")
    if not lines:
        raise SystemExit(f"file list: {folder} holds no files")
    (folder / arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
