#!/usr/bin/env python3
import argparse
import re
import sys

# RESULT LINES
# Each step ends its log with one of these lines. The sign-off command exits 0 on an open item, so its verdict comes
# from the line and not from the exit status.
RESULTS = [
    (re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b"), {"PASS": "PASS", "OPEN": "OPEN"}),
    (re.compile(r"^(?:FLAT TIMING|IR DROP|SCAN SHIFT|RESET X|EQUIVALENCE|SPARES) (PASS|FAIL)\b"), {"PASS": "PASS"}),
    (re.compile(r"targets\.txt: \d+ lines, (\d+) failed\b"), {"0": "PASS"}),
]


def verdict(lines, status):
    for line in reversed(lines):
        for pattern, verdicts in RESULTS:
            match = pattern.search(line)
            if not match:
                continue
            label = verdicts.get(match.group(1), "FAIL")
            if label == "PASS" and status != 0:
                return "FAIL", f"exit status {status} after: {line}"
            return label, line
    return "FAIL", f"no result line (exit status {status})"


def main():
    parser = argparse.ArgumentParser(description="Verdict of one sign-off step from its log and exit status.")
    parser.add_argument("--step", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True)
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        lines = []
        print(f"FAIL {args.step}: {error}")
        return 1

    label, line = verdict(lines, args.status)
    print(f"{label} {args.step}: {line}")
    return 0 if label == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
