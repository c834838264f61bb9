#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from simulate import run, write_file_list


def main():
    parser = argparse.ArgumentParser(description="Runs a bench in four states under a monitor of the control outputs.")
    parser.add_argument("--files", action="append", required=True, help="sources, bench and monitor, in order")
    parser.add_argument("--replace", action="append", default=[], help="ORIGINAL=COPY, a patched source")
    parser.add_argument("--test", action="append", required=True, help="bench tests to run")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line, reading OUT/files.f")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    files = list(args.files)
    for item in args.replace:
        original, _, copy = item.partition("=")
        if original not in files:
            print(f"FAIL four-state: {original} is not among the sources")
            return 1
        files[files.index(original)] = copy
        print(f"{original} replaced by {copy}")
    missing = write_file_list(args.out / "files.f", files)
    if missing:
        print(f"FAIL four-state: missing {missing}")
        return 1

    problems = []
    rows = []
    for test in args.test:
        log = args.out / f"{test}.log"
        code, output = run(args.simulate, [f"+test={test}"], log)
        for line in output.splitlines():
            if line.startswith("ERROR"):
                print(f"  {line}")
        known = re.search(r"^KNOWN (PASS|FAIL)(.*)$", output, re.M)
        bench = re.search(r"^BENCH (PASS|FAIL)", output, re.M)
        rows.append((test, known.group(1) if known else "none", bench.group(1) if bench else "none",
                     known.group(2).strip(": ") if known else ""))
        if code is None:
            problems.append(f"{test} timed out, see {log}")
        elif not known or known.group(1) != "PASS":
            problems.append(f"{test}: {known.group(2).strip(': ') if known else 'the monitor gave no verdict'}, see {log}")
        elif not bench or bench.group(1) != "PASS" or code != 0:
            problems.append(f"{test}: the bench failed in four states (exit {code}), see {log}")

    print(f"{'test':<16} {'monitor':>8} {'bench':>6}  detail")
    for test, known, bench, detail in rows:
        print(f"{test:<16} {known:>8} {bench:>6}  {detail}")
    for problem in problems:
        print(f"FAIL four-state: {problem}")
    if problems:
        return 1
    print(f"PASS four-state: {len(rows)} runs with every control output and clock gate enable known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
