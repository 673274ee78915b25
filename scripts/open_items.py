import re
from pathlib import Path

PENDING = Path("signoff/pending")


# rows whose key has no colon belong to the project's own checks
def own_rows(prefix):
    rows = {}
    if not PENDING.is_file():
        return rows
    for line in PENDING.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        key = words[0]
        if ":" in key or not key.startswith(prefix + "/"):
            continue
        rows[key] = words[1].strip() if len(words) > 1 else ""
    return rows


def covers(key, item):
    pattern = ".*".join(map(re.escape, key.split("*")))
    return re.fullmatch(pattern, item) is not None


class Items:
    def __init__(self, prefix):
        self.prefix = prefix
        self.results = []

    def add(self, name, passed, text):
        self.results.append((f"{self.prefix}/{name}", bool(passed), text))

    # a row under which nothing fails is a failure of its own, so that the list stays true
    def conclude(self):
        rows = own_rows(self.prefix)
        failed = 0
        opened = 0
        used = set()
        for key, passed, text in self.results:
            row = next((row for row in rows if covers(row, key)), None)
            if passed:
                state = "PASS"
            elif row is not None:
                state = "OPEN"
                used.add(row)
                opened += 1
            else:
                state = "FAIL"
                failed += 1
            print(f"{state:5} {key:32} {text}")
            if state == "OPEN":
                print(f"{'':5} {'':32} pending: {rows[row]}")
        for row in rows:
            if row not in used:
                print(f"FAIL  {row:32} nothing fails under this pending row: remove it")
                failed += 1
            elif len(rows[row].split()) < 3:
                print(f"FAIL  {row:32} the pending row needs its reason")
                failed += 1
        passed = sum(1 for _, ok, _ in self.results if ok)
        print(f"{self.prefix}: {passed} passed, {opened} open, {failed} failed")
        return 1 if failed else 0
