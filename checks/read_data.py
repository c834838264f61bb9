#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from simulate import run, write_file_list

MACROS = ["u_position_even", "u_position_odd", "u_force_xy_even", "u_force_z_even", "u_force_xy_odd", "u_force_z_odd"]
USES = ["slot_data", "entry", "read_force_q"]
USES_LINE = re.compile(r"^READ DATA USES (\S+) " + " ".join(rf"{use}=(\d+)" for use in USES) + r"$", re.M)


def bench_tests(design):
    plusargs = json.loads(Path(design).read_text())["bench"]["plusargs"]
    return [word.split("=", 1)[1] for word in plusargs if word.startswith("+test=")]


def main():
    parser = argparse.ArgumentParser(description="Runs the unit's bench under the monitor of the SRAMs' read data.")
    parser.add_argument("--files", action="append", required=True, help="sources, bench and monitor, in order")
    parser.add_argument("--replace", action="append", default=[], help="ORIGINAL=COPY, a patched source")
    parser.add_argument("--design", type=Path, help="design file whose bench tests are run")
    parser.add_argument("--test", action="append", default=[], help="bench tests to run in place of the design's")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line, reading OUT/files.f")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    tests = args.test or (bench_tests(args.design) if args.design and args.design.is_file() else [])
    if not tests:
        print("FAIL read data: no bench test to run")
        return 1

    files = list(args.files)
    for item in args.replace:
        original, _, copy = item.partition("=")
        if original not in files:
            print(f"FAIL read data: {original} is not among the sources")
            return 1
        files[files.index(original)] = copy
        print(f"{original} replaced by {copy}")
    missing = write_file_list(args.out / "files.f", files)
    if missing:
        print(f"FAIL read data: missing {missing}")
        return 1

    totals = {macro: [0] * len(USES) for macro in MACROS}
    problems = []
    rows = []
    for test in tests:
        log = args.out / f"{test.replace('/', '_')}.log"
        code, output = run(args.simulate, [f"+test={test}"], log)
        for line in output.splitlines():
            if line.startswith("ERROR"):
                print(f"  {line}")
        verdict = re.search(r"^READ DATA (PASS|FAIL)(.*)$", output, re.M)
        bench = re.search(r"^BENCH (PASS|FAIL)", output, re.M)
        counts = {match.group(1): [int(value) for value in match.groups()[1:]] for match in USES_LINE.finditer(output)}
        rows.append((test, verdict.group(1) if verdict else "none", bench.group(1) if bench else "none",
                     sum(sum(row) for row in counts.values())))
        if code is None:
            problems.append(f"{test} timed out, see {log}")
        elif not verdict or verdict.group(1) != "PASS":
            problems.append(f"{test}: {verdict.group(2).strip(': ') if verdict else 'the monitor gave no verdict'}, see {log}")
        elif sorted(counts) != sorted(MACROS):
            problems.append(f"{test}: the monitor gave counts for {sorted(counts)}, not for every macro, see {log}")
        elif not bench or bench.group(1) != "PASS" or code != 0:
            problems.append(f"{test}: the bench failed under the monitor (exit {code}), see {log}")
        for macro, values in counts.items():
            if macro in totals:
                totals[macro] = [total + value for total, value in zip(totals[macro], values)]

    print(f"{'test':<16} {'monitor':>8} {'bench':>6} {'uses':>8}")
    for test, verdict, bench, uses in rows:
        print(f"{test:<16} {verdict:>8} {bench:>6} {uses:>8}")
    print()
    print(f"{'macro':<16} " + " ".join(f"{use:>12}" for use in USES) + f" {'all':>8}")
    for macro in MACROS:
        print(f"{macro:<16} " + " ".join(f"{value:>12}" for value in totals[macro]) + f" {sum(totals[macro]):>8}")

    for macro in MACROS:
        if sum(totals[macro]) == 0:
            problems.append(f"no use of {macro}'s read data was checked")
    for problem in problems:
        print(f"FAIL read data: {problem}")
    if problems:
        return 1
    checked = sum(sum(values) for values in totals.values())
    print(f"PASS read data: {checked} uses of the six macros' read data in {len(rows)} runs, "
          "each against a read of its macro at the edge before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
