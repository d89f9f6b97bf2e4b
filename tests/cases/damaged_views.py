#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# damaged_views.py         Damaged copies of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def cut(source, copy, share):
    """The first share of the file, as a transfer that stopped"""
    with open(source, "rb") as original:
        data = original.read()
    with open(copy, "wb") as damaged:
        damaged.write(data[: int(len(data) * share)])
    return f"kept {int(len(data) * share)} of {len(data)} bytes"


def replace_once(source, copy, pattern, replacement):
    with open(source) as original:
        text = original.read()
    damaged, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"damaged_views: no match of {pattern!r} in {source}")
    with open(copy, "w") as target:
        target.write(damaged)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["lef", "liberty", "sdc", "gds", "netlist", "spef"])
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    if args.kind in ("lef", "gds", "netlist"):
        note = cut(args.source, args.copy, 0.6)
    elif args.kind == "liberty":
        replace_once(args.source, args.copy, r"^(\s*)timing\s*\(\s*\)\s*\{", r"\1timing ( {")
        note = "first timing group header left unclosed"
    elif args.kind == "sdc":
        replace_once(args.source, args.copy, r"\[get_ports \{fp_ready\[0\]\}\]",
                     "[get_ports {fp_ready_n[0]}]")
        note = "fp_ready[0] renamed fp_ready_n[0] in its first command"
    else:
        # One net of the name map renamed, as if the parasitics came from
        # another netlist
        replace_once(args.source, args.copy, r"^(\*\d+ )(\S+)$", r"\1\2_renamed")
        note = "first net of the name map renamed"
    print(f"damaged_views: {args.kind} {args.copy}: {note}")


if __name__ == "__main__":
    main()
