#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "checks"))
from netlist import read_netlist  # noqa: E402

BANK = "u_force.u_rank17."


def main():
    parser = argparse.ArgumentParser(description="Bad inputs of the glitch power check, from one good run.")
    parser.add_argument("--run", type=Path, required=True, help="folder of a passed run of the check")
    parser.add_argument("--netlist", type=Path, required=True, help="the netlist of that run")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    here = Path(__file__).parent
    for name in ("tile_tt.sdf", "timed.saif", "untimed.saif", "timed_power.txt"):
        if not (args.run / name).is_file():
            raise SystemExit(f"no {name} in {args.run}")
    args.out.mkdir(parents=True, exist_ok=True)
    cases = {}

    # SDF
    cases["missing_sdf"] = f"--sdf {args.out / 'missing.sdf'}"
    sdf = (args.run / "tile_tt.sdf").read_text()
    renamed = sdf.replace("(INSTANCE u_force\\", "(INSTANCE u_forse\\")
    if renamed == sdf:
        raise SystemExit("no u_force cell in the SDF")
    (args.out / "unannotated.sdf").write_text(renamed)
    cases["unannotated_sdf"] = f"--sdf {args.out / 'unannotated.sdf'}"

    # Activity without the nets of one bank
    module = read_netlist(args.netlist)["lrf_tile"]
    nets = {bit for _, name, pins in module.instances if name.lstrip("\\").startswith(BANK)
            for bits in pins.values() for bit in bits}
    if not nets:
        raise SystemExit(f"no {BANK} cell in {args.netlist}")
    kept = [line for line in (args.run / "timed.saif").read_text().splitlines()
            if not (re.match(r"\s*\((\S+) \(T0", line)
                    and re.match(r"\s*\((\S+) \(T0", line).group(1).replace("\\", "") in nets)]
    (args.out / "silent.saif").write_text("\n".join(kept) + "\n")
    untimed = args.run / "untimed.saif"
    cases["silent_stage"] = f"--activity timed={args.out / 'silent.saif'} --activity untimed={untimed}"

    # Netlist whose rank 17 registers and clock gate are named as rank 16's
    text = args.netlist.read_text()
    moved = re.sub(r"\\u_force\.u_rank17\.q\[(\d+)\]", lambda match: f"\\u_force.u_rank16.q[{int(match.group(1)) + 100}]",
                   text)
    moved = moved.replace("\\u_force.u_rank17.u_gate.", "\\u_force.u_rank16.u_moved_gate.")
    if "u_rank17" in moved or moved == text:
        raise SystemExit(f"rank 17 of {args.netlist} was not renamed whole")
    (args.out / "empty.v").write_text(moved)
    cases["empty_stage"] = (f"--netlist {args.out / 'empty.v'} --activity timed={args.run / 'timed.saif'} "
                            f"--activity untimed={untimed}")

    # Power report with a line the check cannot read
    report = (args.run / "timed_power.txt").read_text().splitlines()
    garbled = (here / "garbled_line.txt").read_text().rstrip("\n")
    (args.out / "garbled_power.txt").write_text("\n".join(report[:10] + [garbled] + report[10:]) + "\n")
    shutil.copy(args.run / "untimed_power.txt", args.out / "untimed_power.txt")
    cases["garbled_report"] = (f"--activity timed={args.run / 'timed.saif'} --activity untimed={untimed} "
                               f"--report timed={args.out / 'garbled_power.txt'}")

    for name, options in cases.items():
        (args.out / f"{name}.args").write_text(options + "\n")
        print(f"wrote {name}: {options}")


if __name__ == "__main__":
    main()
