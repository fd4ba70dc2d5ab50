"""usage: python3 scripts/own_verdict.py <sign-off folder> <pending rows>

Exit status 0 when every own check passed, 3 when the only failures are listed misses, 1 otherwise.
"""
import re
import sys

ROW = re.compile(r"(\S+)\s+(\d+(?:\.\d+)?) (ps|ns|mV|mW|%)\s+\S")
MISS = re.compile(r"miss (\d+(?:\.\d+)?) (ps|ns|mV|mW|%)$")


def read_rows(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                rows[line.split()[0]] = line.rstrip("\n")
    return rows


def listed_miss(check, row, log_path):
    """Judge a failed check against its row: only a single miss of its figure, no later than the row's, is open."""
    match = ROW.match(row)
    if not match:
        return False, f"{check} failed: its row in signoff/pending gives no figure"
    listed, unit = float(match.group(2)), match.group(3)
    try:
        with open(log_path) as log:
            misses = [MISS.match(line.strip()) for line in log]
    except OSError:
        return False, f"{check} failed: no log at {log_path}"
    misses = [miss for miss in misses if miss]
    if len(misses) != 1:
        return False, f"{check} failed beyond its listed miss (the log gives {len(misses)} miss lines, not one)"
    figure, figure_unit = float(misses[0].group(1)), misses[0].group(2)
    if figure_unit != unit:
        return False, f"{check} failed: its miss is in {figure_unit} and its row in {unit}"
    if figure > listed:
        return False, f"{check} failed: {figure:g} {unit} is over the listed {listed:g} {unit}"
    return True, f"{check} open: {figure:g} {unit}, listed at {listed:g} {unit}"


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 1
    folder, pending = sys.argv[1], sys.argv[2]
    rows = read_rows(pending)
    state = "pass"
    with open(f"{folder}/own.txt") as results:
        lines = [line.split() for line in results if line.strip()]
    if not lines:
        print(f"own checks: no results in {folder}/own.txt")
        return 1
    for fields in lines:
        if len(fields) != 2 or fields[1] not in ("pass", "fail"):
            print(f"own checks: unparsed result {' '.join(fields)}")
            return 1
        check, result = fields
        if result == "pass":
            if check in rows:
                print(f"{check} passed: its row in signoff/pending is stale")
            continue
        if check not in rows:
            print(f"{check} failed, not listed")
            state = "fail"
            continue
        waived, message = listed_miss(check, rows[check], f"{folder}/own/{check}.log")
        print(message)
        if not waived:
            state = "fail"
        elif state == "pass":
            state = "open"
    print(f"own checks: {state}")
    return {"pass": 0, "open": 3, "fail": 1}[state]


if __name__ == "__main__":
    sys.exit(main())
