#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_enable_cut.py       Netlist copy with one chain's head flop unscanned
# ----------------------------------------------------------------------------
# The head flop of a chain is the scan flop whose SCD pin scan_in[N] reaches,
# directly or through buffers that the layout put on the port's net. Its SCE
# pin is tied low, so that the chain no longer shifts.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")


def pin_net(connections, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description="Tie low the scan enable of a chain's head flop")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    instances = list(INSTANCE.finditer(text))

    # Nets that carry scan_in[N], through non-inverting buffers
    nets = {f"scan_in[{arguments.chain}]"}
    frontier = list(nets)
    while frontier:
        net = frontier.pop()
        for match in instances:
            if BUFFER.match(match[1]) and pin_net(match[3], "A") == net:
                out = pin_net(match[3], "X")
                if out and out not in nets:
                    nets.add(out)
                    frontier.append(out)

    heads = [match for match in instances if pin_net(match[3], "SCD") in nets]
    if len(heads) != 1:
        print(f"scan_enable_cut: {len(heads)} flops take scan_in[{arguments.chain}]")
        return 1
    match = heads[0]
    instance, count = re.subn(r"\.SCE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SCE(1'b0)", match[0])
    if count != 1:
        print(f"scan_enable_cut: the head of chain {arguments.chain} has {count} SCE pins")
        return 1
    with open(arguments.copy, "w") as copy:
        copy.write(text[:match.start()] + instance + text[match.end():])
    print(f"scan_enable_cut: {match[2].strip()} no longer shifts "
          f"(scan_in[{arguments.chain}] through {len(nets) - 1} buffer nets)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
