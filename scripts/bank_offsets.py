#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bank_offsets.py          Chooses the bank offset table h
# ----------------------------------------------------------------------------

# Bank = (h(c) + frame) mod 12 (specification 2.3). h keeps the column
# rule: the four words that the deskew releases in one cycle, channels w,
# w + 8, w + 16 and w + 24, go to four different banks. Among such tables h
# is chosen by a seeded hill climb against the load of two lines on one
# marker whose reads are not all shared (pair_patterns), where one bank
# can owe more reads in a focal point than the eight that it grants; the
# score is the excess over the grants, summed squared over the patterns.
# The worst loads of one line alone are reported, and a table that would
# ask one bank for more than its grants in one line's focal point is
# refused. --check recomputes the table and compares it with the package.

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

# Two lines on one marker whose reads are not all shared: line 1 later by a
# constant number of samples on every channel, or its gradient a few steps
# away. A bank grants one read a cycle, so GRANTS reads in the eight cycles
# of a focal point.
PAIR_LATER = (0.5, 1.0, 1.5, 2.0, 3.0)
PAIR_STEPS = (1, 2, 3)
GRANTS = 8
PAIR_SEED = 12
PAIR_MOVES = 4000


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


def pair_patterns():
    """Frame patterns of two lines, line 0 on a gradient of the covered range
    at a start phase in steps of 1/16, line 1 later or on a nearby gradient.
    Returns the frames of both lines relative to line 0's channel 0, modulo
    12, and where line 1 reads the same sample as line 0, which is shared."""
    steps = int(round(GRADIENT_LIMIT / GRADIENT_STEP))
    channels = np.arange(CHANNELS)
    phases = np.arange(PHASE_STEPS) * (2.0 / PHASE_STEPS)
    first, second = [], []
    for step in range(-steps, steps + 1):
        gradient = step * GRADIENT_STEP
        for phase in phases:
            line0 = np.floor(gradient * channels + phase)
            for later in PAIR_LATER:
                first.append(line0)
                second.append(np.floor(gradient * channels + phase + later))
            for apart in PAIR_STEPS:
                for sign in (1, -1):
                    if abs(step + sign * apart) > steps:
                        continue
                    first.append(line0)
                    second.append(np.floor((step + sign * apart) * GRADIENT_STEP * channels
                                           + phase))
    samples0 = np.array(first, dtype=np.int64)
    samples1 = np.array(second, dtype=np.int64)
    frames0 = np.floor_divide(samples0, 2)
    frames1 = np.floor_divide(samples1, 2)
    shared = samples0 == samples1
    origin = frames0[:, :1]
    key = np.concatenate([np.mod(frames0 - origin, BANKS),
                          np.mod(frames1 - origin, BANKS) + BANKS * shared],
                         axis=1).astype(np.int8)
    key = np.unique(key, axis=0)
    return key[:, :CHANNELS], key[:, CHANNELS:] % BANKS, key[:, CHANNELS:] >= BANKS


def pair_loads(table, pairs):
    """Worst grants that one bank owes in one focal point of two lines, a
    shared read counted once."""
    frames0, frames1, shared = pairs
    table = np.asarray(table, dtype=np.int8)[None, :]
    banks0 = np.mod(frames0 + table, BANKS)
    banks1 = np.where(shared, BANKS, np.mod(frames1 + table, BANKS))
    counts = np.stack([(banks0 == bank).sum(axis=1) + (banks1 == bank).sum(axis=1)
                       for bank in range(BANKS)], axis=1)
    return counts.max(axis=1)


def pair_score(worst):
    excess = np.maximum(worst.astype(np.int64) - GRANTS, 0)
    return (int((excess ** 2).sum()), int(excess.sum()), int(worst.max()))


def pair_search(pairs):
    """Hill climb from a seeded random table over moves of single entries
    within the column rule, keeping every move that does not raise the two
    lines' excess over the grants of a focal point (pair_score). The bank
    counts of each pattern are updated for the one entry that moves."""
    generator = np.random.default_rng(PAIR_SEED)
    frames0, frames1, shared = pairs
    rows = np.arange(frames0.shape[0])
    table = random_table(generator)

    counts = np.zeros((frames0.shape[0], BANKS), dtype=np.int16)
    for channel in range(CHANNELS):
        np.add.at(counts, (rows, np.mod(frames0[:, channel] + table[channel], BANKS)), 1)
        free = rows[~shared[:, channel]]
        np.add.at(counts, (free, np.mod(frames1[free, channel] + table[channel], BANKS)), 1)
    cost = pair_score(counts.max(axis=1))

    for _ in range(PAIR_MOVES):
        channel = int(generator.integers(CHANNELS))
        choices = allowed_values(table, channel)
        value = int(choices[generator.integers(len(choices))])
        if value == table[channel]:
            continue
        trial = counts.copy()
        np.subtract.at(trial, (rows, np.mod(frames0[:, channel] + table[channel], BANKS)), 1)
        np.add.at(trial, (rows, np.mod(frames0[:, channel] + value, BANKS)), 1)
        free = rows[~shared[:, channel]]
        np.subtract.at(trial, (free, np.mod(frames1[free, channel] + table[channel], BANKS)), 1)
        np.add.at(trial, (free, np.mod(frames1[free, channel] + value, BANKS)), 1)
        trial_cost = pair_score(trial.max(axis=1))
        if trial_cost <= cost:
            table[channel] = value
            counts = trial
            cost = trial_cost
    return table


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


def pair_summary(name, table, pairs):
    worst = pair_loads(table, pairs)
    excess, total, most = pair_score(worst)
    over = int((worst > GRANTS).sum())
    return (f"  {name:<16s} {most:>6d} {over:>9d} {total:>9d} {excess:>9d}")


def report_text(table, linear, focused, linear_profiles, focused_profiles, pairs):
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
        "Two lines on one marker whose reads are not all shared: line 0 on a",
        "gradient of the covered range at every start phase, line 1 later by",
        ", ".join(f"{later:g}" for later in PAIR_LATER)
        + " samples on every channel, or "
        + ", ".join(str(step) for step in PAIR_STEPS)
        + " gradient steps away;",
        "a read of the same sample is shared. Worst grants that one bank owes in",
        f"one focal point, the patterns over its {GRANTS} grants, and the excess over",
        f"them, summed and summed squared ({pairs[0].shape[0]} patterns, distinct",
        "modulo 12)",
        "",
        f"  {'table':<16s} {'worst':>6s} {'over':>9s} {'excess':>9s} {'squared':>9s}",
        pair_summary("h", table, pairs),
        pair_summary("c + floor(c/24)", linear_table(), pairs),
    ]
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
    pairs = pair_patterns()
    table = pair_search(pairs)

    if repeated_words(table):
        print("bank_offsets: search gave a table that breaks the column rule")
        return 1
    focal, _ = loads(table, np.concatenate([linear, focused]))
    if int(focal.max()) > GRANTS:
        print(f"bank_offsets: one line asks one bank for {int(focal.max())} reads in a "
              f"focal point, more than its {GRANTS} grants")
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
                                            focused_delays.shape[0],
                                            pairs))
    print(arguments.report.read_text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
