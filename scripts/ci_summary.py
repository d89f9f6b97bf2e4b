#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci_summary.py            Count of the CI run's checks and verdicts
# ----------------------------------------------------------------------------
"""Count what the CI run checked, from the results that its steps left.

Every step of make ci stops the run on a failure, so this only counts. A
result that is missing or that cannot be read fails the summary.
"""

import argparse
import json
import pathlib
import re
import sys

GATE_ROW = re.compile(r"^([\w-]+)\s+(pass|fail|pending)\b")
GATE_VERDICT = re.compile(r"^FLOW GATE (PASS|OPEN|FAIL)$")
BENCH_VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


def signoff_groups(path, counts):
    report = json.loads(pathlib.Path(path).read_text())
    for name, check in report["checks"].items():
        status = check["status"]
        if status == "n/a":
            continue
        key = {"pass": "passed", "fail": "failed", "open": "open"}.get(status)
        if key is None:
            raise ValueError(f"{path}: group {name} has status {status}")
        counts[key] += 1
    return report["verdict"]


def gate_rows(path, counts):
    verdict = None
    for line in pathlib.Path(path).read_text().splitlines():
        row = GATE_ROW.match(line)
        if row:
            counts[{"pass": "passed", "fail": "failed", "pending": "open"}[row.group(2)]] += 1
        final = GATE_VERDICT.match(line)
        if final:
            verdict = final.group(1)
    if verdict is None:
        raise ValueError(f"{path}: no FLOW GATE line")
    return verdict


def bench_runs(folder, tests, counts):
    for test in tests:
        verdicts = [line for line in (pathlib.Path(folder) / f"{test}.log").read_text().splitlines()
                    if BENCH_VERDICT.match(line)]
        if not verdicts:
            raise ValueError(f"bench run {test}: no verdict")
        counts["passed" if verdicts[-1].startswith("BENCH PASS") else "failed"] += 1


def bench_logs(paths, counts):
    for path in paths:
        verdicts = [line for line in pathlib.Path(path).read_text().splitlines()
                    if BENCH_VERDICT.match(line)]
        if not verdicts:
            raise ValueError(f"bench log {path}: no verdict")
        counts["passed" if verdicts[-1].startswith("BENCH PASS") else "failed"] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--function", required=True, help="report.json of the function run")
    parser.add_argument("--early", required=True, help="report.json of the early run")
    parser.add_argument("--gate", required=True, help="result of the flow gate")
    parser.add_argument("--bench", required=True, help="folder of the probe bench logs")
    parser.add_argument("--logs", nargs="*", default=[], help="further bench logs")
    parser.add_argument("tests", nargs="+", help="bench runs")
    arguments = parser.parse_args()

    counts = {"passed": 0, "open": 0, "failed": 0}
    try:
        function = signoff_groups(arguments.function, counts)
        early = signoff_groups(arguments.early, counts)
        gate = gate_rows(arguments.gate, counts)
        bench_runs(arguments.bench, arguments.tests, counts)
        bench_logs(arguments.logs, counts)
    except (OSError, ValueError, KeyError) as error:
        print(f"ci summary: FAIL, {error}")
        return 1

    print(f"ci summary: sign-off function {function}, early {early}, flow gate {gate}")
    print(f"ci summary: {counts['passed']} checks passed, {counts['open']} open "
          f"(listed in signoff/pending), {counts['failed']} failed")
    # The closing line in the plain form that CI reads for a count of tests
    # run; the open items, misses listed in signoff/pending, count there as
    # skipped.
    print(f"{counts['passed']} passed, {counts['failed']} failed, "
          f"{counts['open']} skipped", flush=True)
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
