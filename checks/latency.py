#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from simulate import run, write_file_list


def main():
    parser = argparse.ArgumentParser(description="Measures latencies in an RTL bench and holds them to the frozen figures.")
    parser.add_argument("--files", action="append", required=True, help="sources and bench, in order")
    parser.add_argument("--expect", action="append", required=True, help="NAME=CYCLES, one for every figure measured")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line, reading OUT/files.f")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    expected = {}
    for item in args.expect:
        name, _, cycles = item.partition("=")
        if not cycles.isdigit():
            print(f"FAIL latency: unreadable figure {item!r}")
            return 1
        expected[name] = int(cycles)

    missing = write_file_list(args.out / "files.f", args.files)
    if missing:
        print(f"FAIL latency: missing {missing}")
        return 1
    code, output = run(args.simulate, [], args.out / "latency.log")

    measured = {}
    for line in output.splitlines():
        found = re.fullmatch(r"LATENCY (\w+) (\d+)", line.strip())
        if found:
            measured[found.group(1)] = int(found.group(2))
        elif line.startswith("ERROR"):
            print(f"  {line}")
    if code != 0 or "BENCH PASS" not in output:
        print(f"FAIL latency: the bench {'timed out' if code is None else f'exited {code}'} "
              f"without BENCH PASS, see {args.out / 'latency.log'}")
        return 1

    print(f"{'figure':<18} {'measured':>9} {'frozen':>7}")
    problems = []
    for name in sorted(set(expected) | set(measured)):
        seen, frozen = measured.get(name), expected.get(name)
        print(f"{name:<18} {'-' if seen is None else seen:>9} {'-' if frozen is None else frozen:>7}")
        if seen is None:
            problems.append(f"{name} was not measured")
        elif frozen is None:
            problems.append(f"{name} has no frozen figure")
        elif seen != frozen:
            problems.append(f"{name} is {seen} cycles, frozen at {frozen}")
    for problem in problems:
        print(f"FAIL latency: {problem}")
    if problems:
        return 1
    print("PASS latency: every figure equals its frozen value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
