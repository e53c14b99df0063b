#!/usr/bin/env python3
import argparse
import hashlib
from pathlib import Path


def listed_files(list_file):
    names = []
    for line in Path(list_file).read_text().splitlines():
        line = line.split("//")[0].split("#")[0].strip()
        if line:
            names.append(line)
    return names


def main():
    parser = argparse.ArgumentParser(description="rewrite a stamp file only when the content of its inputs changes")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("-f", "--file-list", action="append", default=[], help="a file list whose entries count too")
    parser.add_argument("-s", "--setting", action="append", default=[], help="a command line or setting that counts")
    arguments = parser.parse_args()

    files = list(arguments.inputs)
    for list_file in arguments.file_list:
        files.append(list_file)
        files.extend(listed_files(list_file))

    digest = hashlib.sha256()
    for setting in arguments.setting:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: input {name} is missing")
        digest.update(b"file\0" + name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())

    stamp = Path(arguments.stamp)
    text = digest.hexdigest() + "\n"
    if not stamp.exists() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
