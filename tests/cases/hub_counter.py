#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hub_counter.py           Arbiter copy whose counter misses one grant
# ----------------------------------------------------------------------------

import sys

# With both lines accepted and only line 1 asking an empty bank, the bank
# grants that read at once, but this counter keeps it as a queued entry.
RIGHT = "next_occupancy[3] = occupancy[bank] + count_both - {3'd0, held | hit[0] | hit[1]};"
WRONG = "next_occupancy[3] = occupancy[bank] + count_both - {3'd0, held | hit[0]};"


def main():
    if len(sys.argv) != 3:
        print("usage: hub_counter.py ARBITER COPY")
        return 1
    text = open(sys.argv[1]).read()
    if text.count(RIGHT) != 1:
        print(f"hub_counter: the counter update is not in {sys.argv[1]}")
        return 1
    with open(sys.argv[2], "w") as out:
        out.write(text.replace(RIGHT, WRONG))
    print(f"hub_counter: {sys.argv[2]} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
