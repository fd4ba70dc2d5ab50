"""usage: python3 scripts/clock_check.py insertion|skew <clock figures>"""
import os
import re
import sys

LIMITS = {"insertion": float(os.environ.get("INSERTION_LIMIT_PS", "350")),
          "skew": float(os.environ.get("SKEW_LIMIT_PS", "80"))}
CORNERS = ("slow", "fast")
CORNER_LINE = re.compile(r"corner (slow|fast) sinks (\d+) insertion (-?\d+\.\d+) skew (-?\d+\.\d+)$")


def read_figures(path):
    missing = None
    corners = {}
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"sinks_missing (\d+)", line)
            if match and missing is None:
                missing = int(match.group(1))
                continue
            match = CORNER_LINE.fullmatch(line)
            if match and match.group(1) not in corners:
                corners[match.group(1)] = {"sinks": int(match.group(2)), "insertion": float(match.group(3)),
                                           "skew": float(match.group(4))}
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    return missing, corners


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in LIMITS:
        print(__doc__.strip())
        return 2
    quantity, path = sys.argv[1], sys.argv[2]
    limit = LIMITS[quantity]
    try:
        missing, corners = read_figures(path)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # anything that keeps the figure from being judged is a failure of its own, never a miss that a row can waive
    failures = []
    if missing is None:
        failures.append("no count of sinks missing from the timing graph")
    elif missing:
        failures.append(f"{missing} sinks are not in the timing graph")
    misses = []
    for corner in CORNERS:
        if corner not in corners:
            failures.append(f"no {corner} corner figures")
            continue
        figure = corners[corner][quantity]
        state = "over" if figure > limit else "within"
        print(f"{corner:5} {quantity} {figure:6.1f} ps, {state} {limit:.0f} ps ({corners[corner]['sinks']} sinks)")
        if figure > limit:
            misses.append(figure)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    if misses:
        # the one line that a row of signoff/pending is compared with
        print(f"miss {max(misses):.1f} ps")
        return 1
    print(f"clock {quantity} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
