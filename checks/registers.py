#!/usr/bin/env python3
"""Registers of a finished netlist against those of its synthesized netlist.

Layout may copy a register to share out its loads (register cloning). A copy
is a register instance that synthesis did not make. This check lists every
register instance (flip-flops, latches and clock gates) of both netlists by
name, reports each one that layout added or removed with its cell, and fails
if there is any, or if either netlist has no register at all. The spare flops
that layout places (spare_gNN_flop) are no copies: they are listed apart by
name and left out of both counts.
"""
import argparse
import re
import sys

from netlist import is_spare_flop

REGISTER = re.compile(r"^(?:DFF|SDF|DHL|DLL|ICG|ASYNC)", re.I)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)


def registers(path, top):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"FAIL registers: no module {top} in {path}")
    end = text.find("endmodule", start.end())
    found = {}
    for cell, name in INSTANCE.findall(text[start.end():end]):
        if REGISTER.match(cell):
            found[name.lstrip("\\")] = cell
    if not found:
        raise SystemExit(f"FAIL registers: no register in {top} of {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    before = registers(args.synth, args.top)
    after = registers(args.final, args.top)

    # Spare flops
    spares = sorted(name for name in after if is_spare_flop(name))
    for name in spares:
        print(f"spare {name} ({after[name]})")
    before = {name: cell for name, cell in before.items() if not is_spare_flop(name)}
    after = {name: cell for name, cell in after.items() if not is_spare_flop(name)}

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    for name in added:
        print(f"added {name} ({after[name]})")
    for name in removed:
        print(f"removed {name} ({before[name]})")
    line = (f"{args.top}: {len(before)} registers synthesized, {len(after)} finished, {len(added)} added, "
            f"{len(removed)} removed, {len(spares)} spare flops apart")
    print(("FAIL registers: " if added or removed else "PASS registers: ") + line)
    return 1 if added or removed else 0


if __name__ == "__main__":
    sys.exit(main())
