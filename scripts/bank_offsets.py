#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bank_offsets.py          Chooses the bank offset table h
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "tsu_bank_offset_pkg.sv"
REPORT = ROOT / "runs" / "bank_offsets.txt"

# ----------------------------------------------------------------------------
# Block and probe
# ----------------------------------------------------------------------------
CHANNELS = 32
BANKS = 12
LANE_WORDS = 8
GROUP_SIZE = 4

PITCH_MM = 0.3
SOUND_MM_PER_S = 1.54e6
SAMPLE_RATE = 20e6
SAMPLES_PER_MM = SAMPLE_RATE / SOUND_MM_PER_S

# ----------------------------------------------------------------------------
# Covered range
# ----------------------------------------------------------------------------
GRADIENT_LIMIT = 3.0
GRADIENT_STEP = 1 / 64
DEPTH_FIRST_MM = 20
DEPTH_LAST_MM = 150
DEPTH_STEP_MM = 1
ANGLE_LIMIT_DEG = 60.0
ANGLE_STEP_DEG = 0.25
PHASE_STEPS = 32

SEED = 20261222
RESTARTS = 4
MOVES = 2000
SUBSET = 2000


def linear_profiles():
    steps = int(round(GRADIENT_LIMIT / GRADIENT_STEP))
    gradients = np.arange(-steps, steps + 1) * GRADIENT_STEP
    channels = np.arange(CHANNELS)
    return gradients[:, None] * channels[None, :]


def focused_profiles():
    # Element positions relative to the centre of a 32-element quarter. The
    # geometry is the same for every quarter once the focal point is given
    # relative to that quarter, so one aperture covers all four.
    elements = (np.arange(CHANNELS) - (CHANNELS - 1) / 2) * PITCH_MM
    depths = np.arange(DEPTH_FIRST_MM, DEPTH_LAST_MM + DEPTH_STEP_MM / 2,
                       DEPTH_STEP_MM)
    angle_steps = int(round(ANGLE_LIMIT_DEG / ANGLE_STEP_DEG))
    angles = np.radians(np.arange(-angle_steps, angle_steps + 1) *
                        ANGLE_STEP_DEG)

    depth = np.repeat(depths, angles.size)
    lateral = depth * np.tan(np.tile(angles, depths.size))
    path = np.hypot(elements[None, :] - lateral[:, None], depth[:, None])
    delays = (path - path.min(axis=1, keepdims=True)) * SAMPLES_PER_MM

    # Focal points whose steepest step exceeds the gradient limit are outside
    # the range that the block must serve.
    steepest = np.abs(np.diff(delays, axis=1)).max(axis=1)
    return delays[steepest <= GRADIENT_LIMIT]


def frame_patterns(delays):
    # A shift of two samples moves every frame by one and only rotates the
    # banks, so start phases over two samples cover every phase.
    phases = np.arange(PHASE_STEPS) * (2.0 / PHASE_STEPS)
    samples = np.floor(delays[:, None, :] + phases[None, :, None])
    frames = np.floor_divide(samples.astype(np.int64), 2).reshape(-1, CHANNELS)
    relative = np.mod(frames - frames[:, :1], BANKS).astype(np.int8)
    return np.unique(relative, axis=0)


def loads(table, patterns):
    banks = np.mod(patterns + np.asarray(table, dtype=np.int8)[None, :], BANKS)
    focal = np.zeros(patterns.shape[0], dtype=np.int64)
    group = np.zeros(patterns.shape[0], dtype=np.int64)
    for bank in range(BANKS):
        hit = banks == bank
        focal = np.maximum(focal, hit.sum(axis=1))
        per_group = hit.reshape(-1, CHANNELS // GROUP_SIZE, GROUP_SIZE)
        group = np.maximum(group, per_group.sum(axis=2).max(axis=1))
    return focal, group


def repeated_words(table):
    """Words w whose four channels w, w+8, w+16, w+24 share a bank offset."""
    words = []
    for word in range(LANE_WORDS):
        column = [table[word + LANE_WORDS * lane] for lane in range(4)]
        if len(set(column)) != 4 or not all(0 <= v < BANKS for v in column):
            words.append(word)
    return words


def allowed_values(table, channel):
    word = channel % LANE_WORDS
    taken = {table[word + LANE_WORDS * lane] for lane in range(4)
             if word + LANE_WORDS * lane != channel}
    return [value for value in range(BANKS) if value not in taken]


def random_table(generator):
    table = [0] * CHANNELS
    for word in range(LANE_WORDS):
        values = generator.choice(BANKS, size=4, replace=False)
        for lane in range(4):
            table[word + LANE_WORDS * lane] = int(values[lane])
    return table


class Loads:
    """Per-pattern bank counts of a table, updated one entry at a time."""

    def __init__(self, table, patterns):
        self.patterns = patterns
        self.table = list(table)
        rows = patterns.shape[0]
        self.rows = np.arange(rows)
        banks = np.mod(patterns + np.asarray(table, dtype=np.int8), BANKS)
        self.focal = np.zeros((rows, BANKS), dtype=np.int16)
        self.group = np.zeros((rows, CHANNELS // GROUP_SIZE, BANKS),
                              dtype=np.int16)
        for channel in range(CHANNELS):
            np.add.at(self.focal, (self.rows, banks[:, channel]), 1)
            np.add.at(self.group, (self.rows, channel // GROUP_SIZE,
                                   banks[:, channel]), 1)
        self.group_worst = self.group.max(axis=2)
        self.cost = self.score(self.focal.max(axis=1),
                               self.group_worst.max(axis=1))

    @staticmethod
    def score(focal, group):
        worst_focal = int(focal.max())
        worst_group = int(group.max())
        return (worst_focal,
                worst_group,
                int((focal == worst_focal).sum()),
                int((group == worst_group).sum()),
                int((focal.astype(np.int64) ** 2).sum()))

    def try_move(self, channel, value):
        """Applies the move if the cost does not rise, and says so."""
        group = channel // GROUP_SIZE
        column = self.patterns[:, channel]
        old = np.mod(column + self.table[channel], BANKS)
        new = np.mod(column + value, BANKS)

        focal = self.focal.copy()
        focal[self.rows, old] -= 1
        focal[self.rows, new] += 1
        counts = self.group[:, group, :].copy()
        counts[self.rows, old] -= 1
        counts[self.rows, new] += 1
        group_worst = self.group_worst.copy()
        group_worst[:, group] = counts.max(axis=1)

        trial = self.score(focal.max(axis=1), group_worst.max(axis=1))
        if trial > self.cost:
            return False
        self.focal = focal
        self.group[:, group, :] = counts
        self.group_worst = group_worst
        self.table[channel] = value
        self.cost = trial
        return True


def climb(table, patterns, generator):
    state = Loads(table, patterns)
    for _ in range(MOVES):
        channel = int(generator.integers(CHANNELS))
        choices = allowed_values(state.table, channel)
        value = int(choices[generator.integers(len(choices))])
        if value != state.table[channel]:
            state.try_move(channel, value)
    return state.table


def search(patterns):
    # Climb on a working subset of the patterns, and add the patterns of the
    # full set that are worse than the subset until the two agree.
    generator = np.random.default_rng(SEED)
    best_table = None
    best_cost = None

    for _ in range(RESTARTS):
        table = random_table(generator)
        active = np.sort(generator.choice(patterns.shape[0], SUBSET,
                                          replace=False))
        while True:
            table = climb(table, patterns[active], generator)
            subset_focal, subset_group = loads(table, patterns[active])
            focal, group = loads(table, patterns)
            worse = np.flatnonzero((focal > subset_focal.max()) |
                                   (group > subset_group.max()))
            if worse.size == 0:
                break
            active = np.union1d(active, worse)

        cost = Loads.score(focal, group)
        if best_cost is None or cost < best_cost:
            best_table = table
            best_cost = cost

    return best_table


def linear_table():
    return [(channel + channel // 24) % BANKS for channel in range(CHANNELS)]


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------
def package_text(table):
    rule = "// " + "-" * 76
    tokens = [f"4'd{value}," for value in table]
    tokens[-1] = tokens[-1].rstrip(",")
    rows = ["    " + "".join(token.ljust(7) for token in tokens[start:start + 8])
            .rstrip() for start in range(0, CHANNELS, 8)]
    body = "\n".join(rows)
    return (f"{rule}\n"
            f"// tsu_bank_offset_pkg.sv   Bank offsets, generated by "
            f"scripts/bank_offsets.py\n"
            f"{rule}\n"
            f"// Not edited by hand. Run scripts/bank_offsets.py to change it.\n"
            f"\n"
            f"package tsu_bank_offset_pkg;\n"
            f"\n"
            f"  // Bank offset h(c) of channel c\n"
            f"  localparam logic [3:0] BANK_OFFSET [32] = '{{\n"
            f"{body}\n"
            f"  }};\n"
            f"\n"
            f"endpackage\n")


def read_package(path):
    text = path.read_text()
    match = re.search(r"BANK_OFFSET\s*\[32\]\s*=\s*'\{(.*?)\}\s*;", text, re.S)
    if not match:
        raise ValueError(f"{path}: no BANK_OFFSET table")
    values = [int(value) for value in re.findall(r"4'd\s*(\d+)", match.group(1))]
    if len(values) != CHANNELS:
        raise ValueError(f"{path}: {len(values)} entries, expected {CHANNELS}")
    return values


def summary(name, table, linear, focused):
    lines = []
    for label, patterns in (("gradients", linear), ("focused", focused),
                            ("all", np.concatenate([linear, focused]))):
        focal, group = loads(table, patterns)
        lines.append(f"  {name:<16s} {label:<10s} {int(focal.max()):>6d} "
                     f"{int((focal == focal.max()).sum()):>9d} "
                     f"{int(group.max()):>6d} "
                     f"{int((group == group.max()).sum()):>9d}")
    return lines


def report_text(table, linear, focused, linear_profiles, focused_profiles):
    rule = "-" * 78
    patterns = np.concatenate([linear, focused])
    focal, _ = loads(table, patterns)
    histogram = "  ".join(f"{load}: {int((focal == load).sum())}"
                          for load in range(int(focal.min()),
                                            int(focal.max()) + 1))
    lines = [
        rule,
        "bank_offsets.txt         Worst bank loads of the offset table",
        rule,
        "",
        "Covered range",
        f"  gradients         {-GRADIENT_LIMIT:+.0f} to {GRADIENT_LIMIT:+.0f} "
        f"samples a channel, step 1/{round(1 / GRADIENT_STEP)}",
        f"  focused           depth {DEPTH_FIRST_MM} to {DEPTH_LAST_MM} mm, "
        f"step {DEPTH_STEP_MM} mm",
        f"                    angle from the quarter centre up to "
        f"{ANGLE_LIMIT_DEG:.0f} deg, step {ANGLE_STEP_DEG} deg",
        f"                    steepest step at most {GRADIENT_LIMIT:.0f} "
        f"samples a channel",
        f"                    pitch {PITCH_MM} mm, "
        f"{SOUND_MM_PER_S / 1e3:.0f} m/s, {SAMPLE_RATE / 1e6:.0f} MS/s",
        f"  start phase       0 to 2 samples, step 1/{PHASE_STEPS // 2}",
        f"  delay profiles    {linear_profiles} gradients, "
        f"{focused_profiles} focused",
        f"  frame patterns    {linear.shape[0]} gradients, "
        f"{focused.shape[0]} focused (distinct modulo 12)",
        "",
        "Worst reads that one bank receives in one focal point (32 reads) and",
        "in one group (4 reads), with the number of patterns at that worst",
        "",
        f"  {'table':<16s} {'set':<10s} {'focal':>6s} {'patterns':>9s} "
        f"{'group':>6s} {'patterns':>9s}",
    ]
    lines += summary("h", table, linear, focused)
    lines += summary("c + floor(c/24)", linear_table(), linear, focused)
    lines += [
        "",
        "Patterns by worst focal point load of h, all sets",
        "  " + histogram,
        "",
        "h(0) to h(31)",
        "  " + " ".join(f"{value:d}" for value in table),
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Chooses the bank offset table and writes its package.")
    parser.add_argument("--check", action="store_true",
                        help="recompute and compare with the package")
    parser.add_argument("--package", type=pathlib.Path, default=PACKAGE)
    parser.add_argument("--report", type=pathlib.Path, default=REPORT)
    arguments = parser.parse_args()

    linear_delays = linear_profiles()
    focused_delays = focused_profiles()
    linear = frame_patterns(linear_delays)
    focused = frame_patterns(focused_delays)
    table = search(np.concatenate([linear, focused]))

    if repeated_words(table):
        print("bank_offsets: search gave a table that breaks the column rule")
        return 1

    if arguments.check:
        failed = False
        try:
            committed = read_package(arguments.package)
        except (OSError, ValueError) as problem:
            print(f"bank_offsets: {problem}")
            print("bank_offsets: check FAILED")
            return 1
        for word in repeated_words(committed):
            print(f"bank_offsets: {arguments.package}: h({word}), "
                  f"h({word + 8}), h({word + 16}), h({word + 24}) "
                  f"not distinct in 0 to 11")
            failed = True
        if arguments.package.read_text() != package_text(table):
            print(f"bank_offsets: {arguments.package} differs from the "
                  f"recomputed table")
            failed = True
        print("bank_offsets: check " + ("FAILED" if failed else "passed"))
        return 1 if failed else 0

    arguments.package.write_text(package_text(table))
    arguments.report.write_text(report_text(table, linear, focused,
                                            linear_delays.shape[0],
                                            focused_delays.shape[0]))
    print(arguments.report.read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
