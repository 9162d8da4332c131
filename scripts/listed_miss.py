#!/usr/bin/env python3
"""Judge an own check's report against its row in signoff/pending."""

import argparse
import pathlib
import sys


def read_report(path):
    lines = path.read_text().splitlines()
    verdict = lines[-1].split() if lines else []
    if len(verdict) != 2 or verdict[1] not in ("PASS", "FAIL"):
        raise ValueError(f"{path}: the last line is no verdict")
    failures = [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]
    passed = verdict[1] == "PASS"
    if passed and failures:
        raise ValueError(f"{path}: the verdict is PASS after {len(failures)} FAIL lines")
    if not passed and not failures:
        raise ValueError(f"{path}: the verdict is FAIL without a FAIL line")
    return passed, failures


def read_row(path, key):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split(maxsplit=1)
        if fields and fields[0] == key:
            rows.append(fields[1] if len(fields) > 1 else "")
    if len(rows) > 1:
        raise ValueError(f"{path}: {len(rows)} rows for {key}")
    if rows and not rows[0]:
        raise ValueError(f"{path}: the row for {key} gives no figure or cause")
    return rows[0] if rows else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--status", type=int, required=True, help="the check's exit status")
    parser.add_argument("--pending", type=pathlib.Path, required=True)
    parser.add_argument("--key", required=True, help="the row's key, NAME/CHECK")
    args = parser.parse_args()

    if ":" in args.key:
        print(f"LISTED FAIL: {args.key} holds a colon, which keys of the sign-off's own checks take")
        return 1
    try:
        passed, failures = read_report(args.report)
        row = read_row(args.pending, args.key)
    except (OSError, ValueError) as error:
        print(f"LISTED FAIL: {error}")
        return 1
    if passed != (args.status == 0):
        print(f"LISTED FAIL: the report says {'PASS' if passed else 'FAIL'}, the check exited {args.status}")
        return 1

    # A listed miss stays open only while the report fails exactly as the row says
    if passed and row is None:
        print(f"LISTED PASS: {args.key} passes")
        return 0
    if passed:
        print(f"LISTED FAIL: {args.key} passes, so its row in {args.pending} must go")
        return 1
    if row is None:
        for failure in failures:
            print(f"LISTED FAIL: {args.key} fails, not listed: {failure}")
        return 1
    unlisted = [failure for failure in failures if failure not in row]
    for failure in unlisted:
        print(f"LISTED FAIL: {args.key} fails other than its row says: {failure}")
    if unlisted:
        return 1
    for failure in failures:
        print(f"LISTED OPEN: {args.key} fails as {args.pending} lists: {failure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
