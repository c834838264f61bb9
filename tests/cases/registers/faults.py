#!/usr/bin/env python3
"""Damaged copies of a finished netlist for the register check.

copied.v holds one register twice, the second under a new name, as a layout
that cloned it would; dropped.v lacks one register. spare.v adds a spare flop,
which is no copy, and a copy of that spare flop, which is one. Each .expect
file holds the message that the check must print for it.
"""
import re
import sys
from pathlib import Path

netlist, out = Path(sys.argv[1]), Path(sys.argv[2])
text = netlist.read_text()
# A register that synthesis made, never a spare flop
match = re.search(r"\n(\s*SDFH\w+\s+)(?!spare_g)(\\\S+|\S+)(\s*\(.*?\);)", text, re.S)
if not match:
    raise SystemExit(f"no scan flop in {netlist}")
name = match.group(2).lstrip("\\")
copy = f"{match.group(1)}{name.replace('$', '_')}_copy{match.group(3)}"
(out / "copied.v").write_text(text[:match.end()] + "\n" + copy + text[match.end():])
(out / "copied.expect").write_text(f"added {name.replace('$', '_')}_copy")
(out / "dropped.v").write_text(text[:match.start()] + text[match.end():])
(out / "dropped.expect").write_text(f"removed {name}")

spares = len(re.findall(r"^\s*SDF\w+\s+spare_g\d\d_flop\s*\(", text, re.M))
spare = f"{match.group(1)}spare_g99_flop{match.group(3)}"
spare_copy = f"{match.group(1)}spare_g99_flop_copy{match.group(3)}"
(out / "spare.v").write_text(text[:match.end()] + "\n" + spare + "\n" + spare_copy + text[match.end():])
(out / "spare.expect").write_text(f"1 added, 0 removed, {spares + 1} spare flops apart")
