"""Rows of scripts/open_items.txt: a project check's item that is known to fail, with its reason."""

import os

LIST = os.environ.get("OPEN_ITEMS") or os.path.join(os.path.dirname(os.path.abspath(__file__)), "open_items.txt")


def read(path=None):
    """Map (level, check, item) to its reason. A row that can't be read raises ValueError."""
    path = path or LIST
    rows = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            parts = key.split(":")
            if len(parts) != 3 or not all(parts) or not reason.strip():
                raise ValueError(f"{path}:{number}: want LEVEL:CHECK:ITEM and a reason, got {text!r}")
            rows[tuple(parts)] = reason.strip()
    return rows


class Report:
    """Counts items. A failing item on the open list is open, and a listed item that passes fails."""

    def __init__(self, level, check, path=None):
        self.level = level
        self.check = check
        self.failed = 0
        self.passed = 0
        self.open = 0
        try:
            self.listed = {key[2]: reason for key, reason in read(path).items() if key[:2] == (level, check)}
        except (OSError, ValueError) as error:
            self.listed = {}
            self.item(False, "open-list", str(error))

    def item(self, good, name, text):
        reason = self.listed.get(name)
        if reason is not None and good:
            print(f"FAIL {name}: {text}; listed open in {os.path.basename(LIST)}, so remove its row")
            self.failed += 1
        elif reason is not None:
            print(f"OPEN {name}: {text}; {reason}")
            self.open += 1
        else:
            print(f"{'ok  ' if good else 'FAIL'} {name}: {text}")
            if good:
                self.passed += 1
            else:
                self.failed += 1

    def summary(self):
        print(f"{self.passed} passed, {self.open} open, {self.failed} failed")
        return 1 if self.failed else 0
