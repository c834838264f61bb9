#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<cells>\d+)/(?P<cell_total>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopath_total>\d+) \((?P<iopath>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wire_total>\d+) \((?P<wire>\d+) applied, (?P<unresolved>\d+) unresolved\);"
    r".*parse errors (?P<errors>\d+);")


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        print("usage: sim_sdf_summary.py SIMULATION_LOG (an existing file)")
        return 2
    found = [match for match in map(SUMMARY.match, Path(sys.argv[1]).read_text(errors="replace").splitlines())
             if match]
    if not found:
        print("no SDF annotation summary in the log")
        return 1
    for match in found:
        values = match.groupdict()
        print(f"sdf {values['file']} scope={values['scope']} corner={values['corner'].lower()} "
              f"cells={values['cells']}/{values['cell_total']} "
              f"iopath={values['iopath']}/{values['iopath_total']} "
              f"interconnect={values['wire']}/{values['wire_total']} "
              f"missing={values['missing']} mismatched={values['mismatch']} "
              f"unresolved={values['unresolved']} errors={values['errors']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
