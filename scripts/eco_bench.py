#!/usr/bin/env python3
"""Service-tag bench runs and case verdicts"""

import argparse
import json
import re
import sys

CASE_START = "service_tag: case "
CASE = re.compile(r"^service_tag: case ([a-z0-9_]+) (positive|negative) (PASS|FAIL)(, .+)?$")
SUMMARY = re.compile(r"^service_tag: (\d+) cases checked, (\d+) failed$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")


def say(text):
    print(f"eco_bench: {text}", flush=True)


def list_runs(designs):
    # Keep the first design's order and add the runs that only a later one has
    runs = []
    for path in designs:
        with open(path, encoding="utf-8") as stream:
            for run in json.load(stream)["bench"]["plusargs"]:
                if run not in runs:
                    runs.append(run)
    for run in runs:
        print(run)
    return 0


def judge(path, release):
    with open(path, encoding="utf-8", errors="replace") as stream:
        lines = stream.read().splitlines()
    problems = []
    cases = {}
    summary = None
    verdicts = []

    # Read the case lines, the summary and the bench verdict
    for line in lines:
        if line.startswith(CASE_START):
            found = CASE.match(line)
            if not found:
                problems.append(f"unparsed case line: {line}")
                continue
            name, kind, verdict, detail = found.groups()
            if name in cases:
                problems.append(f"case {name} reported twice")
            cases[name] = (kind, verdict, (detail or "")[2:])
        elif SUMMARY.match(line):
            summary = SUMMARY.match(line)
        elif VERDICT.match(line):
            verdicts.append(line)

    # Hold each case to what the RTL under test must give
    positive = [name for name, (kind, _, _) in cases.items() if kind == "positive"]
    negative = [name for name, (kind, _, _) in cases.items() if kind == "negative"]
    for name, (kind, verdict, detail) in cases.items():
        expected = "FAIL" if release and kind == "positive" else "PASS"
        mark = "as expected" if verdict == expected else f"WRONG, {expected} expected"
        say(f"{kind:8} {name:32} {verdict} {mark}{': ' + detail if detail else ''}")
        if verdict != expected:
            problems.append(f"{kind} case {name} gave {verdict}")

    if not positive or not negative:
        problems.append(f"{len(positive)} positive and {len(negative)} negative cases, at least one of each expected")
    if summary is None:
        problems.append("no summary line, so the run did not reach the end of its cases")
    elif int(summary.group(1)) != len(cases):
        problems.append(f"summary counts {summary.group(1)} cases, the log has {len(cases)}")
    elif int(summary.group(2)) != sum(1 for _, verdict, _ in cases.values() if verdict == "FAIL"):
        problems.append(f"summary counts {summary.group(2)} failed cases, the log disagrees")
    wanted = "BENCH FAIL" if release else "BENCH PASS"
    if not verdicts:
        problems.append("no bench verdict")
    elif not verdicts[-1].startswith(wanted) or (not release and len(verdicts) != 1):
        problems.append(f"bench verdict {verdicts[-1]!r}, {wanted} expected")

    failed = sum(1 for _, verdict, _ in cases.values() if verdict == "FAIL")
    say(f"{len(cases)} cases ({len(positive)} positive, {len(negative)} negative), {failed} failed, "
        f"{verdicts[-1] if verdicts else 'no verdict'}")
    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        return 1
    say("release 1.2 fails exactly the positive cases" if release else "every case passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    runs = commands.add_parser("runs", help="print the bench runs of the design files, one a line")
    runs.add_argument("designs", nargs="+")
    verdicts = commands.add_parser("judge", help="check the case verdicts of a service-tag run's log")
    verdicts.add_argument("log")
    verdicts.add_argument("--release", action="store_true", help="the log is of release 1.2's RTL")
    args = parser.parse_args()
    if args.command == "runs":
        return list_runs(args.designs)
    return judge(args.log, args.release)


if __name__ == "__main__":
    sys.exit(main())
