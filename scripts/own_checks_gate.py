#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# own_checks_gate.py       Own checks' results against signoff/pending
# ----------------------------------------------------------------------------
"""Hold the own checks' results to the pending list.

Each check leaves a result file whose first line is 'NAME: PASS ...' or
'NAME: FAIL ...'. A check that fails must have a pending row under its key
(the check's name with dashes, no colon), and a check that passes must not.
A missing or unreadable result fails.
"""

import argparse
import pathlib
import re
import sys

FIRST_LINE = re.compile(r"^([\w-]+): (PASS|FAIL)\b(.*)$")


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", required=True, help="folder of the result files")
    parser.add_argument("--pending", required=True)
    parser.add_argument("checks", nargs="+", help="check names, with dashes")
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    failed = False
    opened = False
    for check in arguments.checks:
        result = pathlib.Path(arguments.results) / (check.replace("-", "_") + ".txt")
        if not result.is_file():
            print(f"{check:<14} fail     no result file {result}")
            failed = True
            continue
        lines = result.read_text().splitlines()
        found = FIRST_LINE.match(lines[0]) if lines else None
        if not found:
            print(f"{check:<14} fail     unreadable first line in {result}")
            failed = True
            continue
        verdict, rest = found[2], found[3].strip()
        listed = check in keys
        if verdict == "PASS" and not listed:
            print(f"{check:<14} pass     {rest}")
        elif verdict == "FAIL" and listed:
            print(f"{check:<14} pending  {rest}")
            opened = True
        elif verdict == "FAIL":
            print(f"{check:<14} fail     {rest or 'failed'}, and signoff/pending has no row {check}")
            failed = True
        else:
            print(f"{check:<14} fail     passes, but signoff/pending still has the row {check}")
            failed = True

    print("OWN CHECKS " + ("FAIL" if failed else "OPEN" if opened else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
