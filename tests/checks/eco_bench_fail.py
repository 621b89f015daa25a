#!/usr/bin/env python3
"""Service-tag case judge on logs that break its rules"""

import argparse
import os
import subprocess
import sys

JUDGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "eco_bench.py")


def say(text):
    print(f"eco_bench_fail: {text}", flush=True)


def case(name, kind, verdict, detail=""):
    return f"service_tag: case {name} {kind} {verdict}{', ' + detail if detail else ''}"


# Logs of the patched RTL and of release 1.2 that the judge must accept
def good_lines(release):
    positive = "FAIL" if release else "PASS"
    lines = [
        "test service_tag seed 11: core period 0.8889 ns",
        case("ipv4_ce_data", "positive", positive, "0 joins with key 0a0000010a000002, one expected" if release else ""),
        case("ipv4_data_58_bytes", "positive", positive, "0 joins with key 0a0000030a000004, one expected" if release else ""),
        case("ipv4_data_57_bytes", "negative", "PASS"),
        case("tags_88a8_8100_data", "negative", "PASS"),
        f"service_tag: 4 cases checked, {2 if release else 0} failed",
        "BENCH FAIL 2 errors" if release else "BENCH PASS",
        "- Verilator: cpu 0.773 s on 1 threads; allocated 23 MB",
    ]
    return lines


def replace(lines, old, new):
    return [new if line.startswith(old) else line for line in lines]


def without(lines, start):
    return [line for line in lines if not line.startswith(start)]


# Each bad log names the rule it breaks
def bad_logs():
    patched = good_lines(False)
    release = good_lines(True)
    yield "patched: a positive case fails", False, \
        replace(patched, "service_tag: case ipv4_ce_data", case("ipv4_ce_data", "positive", "FAIL", "0 joins"))
    yield "patched: a negative case fails", False, \
        replace(patched, "service_tag: case ipv4_data_57_bytes", case("ipv4_data_57_bytes", "negative", "FAIL", "1 joins"))
    yield "patched: bench fails", False, replace(patched, "BENCH PASS", "BENCH FAIL 1 errors")
    yield "patched: no bench verdict", False, without(patched, "BENCH")
    yield "patched: no summary", False, without(patched, "service_tag: 4 cases")
    yield "patched: summary counts more cases", False, \
        replace(patched, "service_tag: 4 cases", "service_tag: 5 cases checked, 0 failed")
    yield "patched: unparsed case line", False, \
        replace(patched, "service_tag: case tags_88a8_8100_data", "service_tag: case tags_88a8_8100_data negative maybe")
    yield "patched: case reported twice", False, patched[:2] + patched[1:]
    yield "patched: no negative case", False, \
        replace(without(without(patched, "service_tag: case tags"), "service_tag: case ipv4_data_57"),
                "service_tag: 4 cases", "service_tag: 2 cases checked, 0 failed")
    yield "release: a positive case passes", True, \
        replace(release, "service_tag: case ipv4_data_58_bytes", case("ipv4_data_58_bytes", "positive", "PASS"))
    yield "release: a negative case fails", True, \
        replace(release, "service_tag: case tags_88a8_8100_data", case("tags_88a8_8100_data", "negative", "FAIL", "1 joins"))
    yield "release: bench passes", True, replace(release, "BENCH FAIL", "BENCH PASS")
    yield "release: summary counts other failures", True, \
        replace(release, "service_tag: 4 cases", "service_tag: 4 cases checked, 3 failed")
    yield "release: run stops before its summary", True, without(release, "service_tag: 4 cases")


def run_judge(path, release):
    command = [sys.executable, JUDGE, "judge", path] + (["--release"] if release else [])
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def write(path, lines):
    with open(path, "w", encoding="utf-8") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    passed = 0
    failed = 0

    # Accept both good logs
    for release in (False, True):
        path = os.path.join(args.out, f"good_{'release' if release else 'patched'}.log")
        write(path, good_lines(release))
        result = run_judge(path, release)
        if result.returncode == 0:
            passed += 1
            say(f"PASS good {'release' if release else 'patched'} log accepted")
        else:
            failed += 1
            say(f"FAIL good {'release' if release else 'patched'} log rejected:\n{result.stdout}")

    # Reject every bad one
    for index, (name, release, lines) in enumerate(bad_logs()):
        path = os.path.join(args.out, f"bad_{index}.log")
        write(path, lines)
        result = run_judge(path, release)
        reason = [line for line in result.stdout.splitlines() if line.startswith("eco_bench: FAIL ")]
        if result.returncode != 0 and reason:
            passed += 1
            say(f"PASS {name}: {reason[0].removeprefix('eco_bench: ')}")
        else:
            failed += 1
            say(f"FAIL {name}: judge exited {result.returncode}")

    print(f"eco_bench_fail: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
