#!/usr/bin/env python3
import re
import sys
from pathlib import Path

log = Path(sys.argv[1])
if not log.is_file():
    sys.exit(f"check_log: {log} is missing")
errors = [line for line in log.read_text(errors="replace").splitlines()
          if re.match(r"\s*(\[ERROR|ERROR:|Error:|Error )", line)]
if errors:
    print("\n".join(errors[:20]))
    sys.exit(f"check_log: {len(errors)} error lines in {log}")
