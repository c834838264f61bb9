#!/usr/bin/env python3
import argparse
import contextlib
import sys
from pathlib import Path

from netlist import NetlistError
from scan_shift import add_trace_arguments, trace_level
from simulate import run, write_file_list

PATTERNS = 5
VECTORS = ("imports.hex", "exports.hex", "frames.hex")


def main():
    parser = argparse.ArgumentParser(description="Shifts every scan chain, resets the unit and runs its first frames.")
    add_trace_arguments(parser)
    parser.add_argument("--bench", action="append", default=[], help="bench files")
    parser.add_argument("--case", type=Path, required=True, help="vector folder")
    parser.add_argument("--frames", type=int, required=True, help="frames run after each reset")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulator command line, reading OUT/files.f")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # CHAINS
    # Each pattern is shifted for the longest chain, so it reaches every flop
    trace_log = args.out / "chains.log"
    try:
        if not args.netlist:
            raise NetlistError(f"no placed or routed netlist of {args.top}")
        with open(trace_log, "w") as log, contextlib.redirect_stdout(log):
            problems, table = trace_level(args)
    except NetlistError as error:
        print(f"FAIL scan reset: {error}")
        return 1
    if problems or not table:
        for problem in problems[:5]:
            print(f"FAIL scan reset: {problem}")
        print(f"FAIL scan reset: not simulated, because the chains are broken, see {trace_log}")
        return 1
    longest = max(length for _, length, _ in table)
    print(f"{len(table)} chains, longest {longest} flops, traced in {trace_log}")

    # SIMULATION
    files = args.models + [str(args.out / "physical_cells.v")] + args.block + [args.netlist] + args.bench
    missing = write_file_list(args.out / "files.f", files)
    missing += [str(args.case / name) for name in VECTORS if not (args.case / name).is_file()]
    if missing:
        print(f"FAIL scan reset: missing {missing}")
        return 1
    plusargs = [f"+shift_cycles={longest}", f"+case={args.case}", f"+frames={args.frames}", "+seed=1"]
    code, output = run(args.simulate, plusargs, args.out / "run.log")

    lines = output.splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    patterns = [line for line in lines if line.startswith("pattern ")]
    verdicts = [line for line in lines if line.startswith("SCAN RESET ")]
    for line in (errors[:10] + patterns + verdicts):
        print(f"  {line}")
    if code is None:
        print(f"FAIL scan reset: the simulation timed out, see {args.out / 'run.log'}")
        return 1
    passed = len(verdicts) == 1 and verdicts[0].startswith("SCAN RESET PASS")
    if code != 0 or not passed or errors or len(patterns) != PATTERNS:
        reason = errors[0] if errors else f"exit {code}, {len(patterns)} of {PATTERNS} patterns run, " \
                                         f"{verdicts[0] if verdicts else 'no verdict'}"
        print(f"FAIL scan reset: {reason}, see {args.out / 'run.log'}")
        return 1
    print(f"PASS scan reset: {PATTERNS} patterns of {longest} shifts, each reset for the shortest reset and "
          f"followed by {args.frames} frames of {args.case} with every record as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
