#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_judge.py        Verdict of one read-back from its log
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Error and warning lines of OpenROAD, OpenSTA, KLayout and Python
TROUBLE = re.compile(r"^\s*(\[(ERROR|WARNING|CRITICAL)\b|(Error|Warning|ERROR|WARNING)\b|Traceback\b)"
                     r"|not found|Segmentation fault|core dumped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the tool")
    parser.add_argument("--result", type=Path, required=True)
    parser.add_argument("--allow", action="append", default=[],
                        help="regular expression of a warning that is expected")
    args = parser.parse_args()

    allowed = [re.compile(pattern) for pattern in args.allow]
    lines = args.log.read_text(errors="replace").splitlines() if args.log.exists() else []

    trouble = [line for line in lines
               if TROUBLE.search(line) and not any(pattern.search(line) for pattern in allowed)]
    verdicts = [line for line in lines if line.startswith(f"{args.name}: ")]

    if not lines:
        summary = f"{args.name}: FAIL empty log (exit {args.status})"
    elif trouble:
        summary = f"{args.name}: FAIL {len(trouble)} error or warning lines in {args.log.name}"
    elif not verdicts:
        summary = f"{args.name}: FAIL the session stopped before its verdict (exit {args.status})"
    elif not verdicts[-1].startswith(f"{args.name}: PASS"):
        summary = verdicts[-1]
    elif args.status != 0:
        summary = f"{args.name}: FAIL exit status {args.status}"
    else:
        summary = verdicts[-1]

    body = [line[:300] for line in trouble[:20]]
    if len(trouble) > 20:
        body.append(f"and {len(trouble) - 20} more")
    args.result.parent.mkdir(parents=True, exist_ok=True)
    args.result.write_text("\n".join([summary] + body) + "\n")
    print(summary)
    for line in body[:5]:
        print(f"  {line}")
    return 0 if summary.startswith(f"{args.name}: PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
