#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

from netlist import NetlistError, classify_cell, read_netlist
from power_breakdown import Breakdown, CheckError, Design, TILE_GROUPS, tile_group
from simulate import run, write_file_list

TOP = "lrf_tile"
SAIF_SCOPE = ("lrf_tile_tb", "dut")
RUNS = ("timed", "untimed")
SIM_TIME_LIMIT = 1200

# Banks of each merge of release 3.0, with the banks that take over the work
# the removed rank did, so that both releases hold the same arithmetic
MERGES = (
    ("squares", "stages 3 to 5, ranks 4 to 6", re.compile(r"u_distance\.u_rank[456]\.")),
    ("Horner first product", "stages 7 and 8, ranks 8 and 9", re.compile(r"u_kernel\.u_first\.u_(partial|addend)\.")),
    ("Horner second product", "stages 10 and 11, ranks 11 and 12", re.compile(r"u_kernel\.u_second\.u_(partial|addend)\.")),
    ("force product", "stages 15 and 16, ranks 16 and 17", re.compile(r"u_force\.u_rank1[67]\.")),
    ("readout", "readout chain or flag", re.compile(r"(readout\[\d+\]|filled)$")),
)
STAGE_GROUPS = TILE_GROUPS
REGISTER_KINDS = ("registers", "clock gates")
POWER_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
TSV_HEADER = ["group", "cells", "registers", "untimed_register_mw", "untimed_logic_mw", "untimed_mw",
              "timed_register_mw", "timed_logic_mw", "timed_mw"]


def stage_of(name):
    base = name.split("$")[0]
    if base == "filled":
        return "control"
    return tile_group(name)


def merge_of(name):
    base = name.split("$")[0]
    for label, _, pattern in MERGES:
        if pattern.match(base):
            return label
    return stage_of(name)


# The tool command lines of a run come from the make include of the tools, so
# the tables name that file rather than spell them out.
TOOL_OPTIONS = ("--pnr", "--simulate", "--timed", "--untimed", "--activity", "--annotation")


def command_line():
    words = list(sys.argv[1:])
    masked = TOOL_OPTIONS if words[:1] == ["run"] else ("--pnr",)
    for index, word in enumerate(words):
        if word.split("=", 1)[0] in masked and "=" in word:
            words[index] = word.split("=", 1)[0] + "=(tools.mk)"
        elif index and words[index - 1] in masked:
            words[index] = "(tools.mk)"
    return " ".join(shlex.quote(word) for word in ["python3", "checks/glitch_power.py"] + words)


# CELL MODELS
def write_models(kit, out):
    sources = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise CheckError(f"{kit}: found {len(sources)} RVT model files, expected 5")
    text = []
    modules = 0
    for source in sources:
        body = re.sub(r"`timescale\s+\S+\s*/\s*\S+", "`timescale 1ns/1ps", source.read_text())
        pieces = re.split(r"(?m)^(?=module\s)", body)
        text.append(pieces[0])
        for piece in pieces[1:]:
            end = piece.index("endmodule") + len("endmodule")
            if not re.match(r"module\s+\w+_ASAP7_75t_R\b", piece):
                raise CheckError(f"{source}: a module without the RVT suffix near {piece[:60]!r}")
            for flavor in ("L", "SL"):
                text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", piece[:end]) + "\n")
                modules += 1
            text.append(piece[end:])
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("".join(text))
    print(f"wrote {out}: {modules} cell models from {len(sources)} files of {kit}")


# ACTIVITY
def read_saif(path):
    """Toggle records of the nets in the bench's instance of the tile."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no activity file")
    records = {}
    duration = None
    open_items = []
    scope = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.strip()
        if match := re.fullmatch(r"\(INSTANCE (\S+)", line):
            open_items.append("instance")
            scope.append(match.group(1))
        elif line in ("(SAIFILE", "(NET"):
            open_items.append(line[1:])
        elif line == ")":
            if not open_items:
                raise CheckError(f"{path} line {number}: unbalanced parenthesis")
            if open_items.pop() == "instance":
                scope.pop()
        elif match := re.fullmatch(r"\(DURATION (\d+)\)", line):
            duration = int(match.group(1))
        elif match := re.fullmatch(r"\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\)(?: \(IG \d+\))?)\)", line):
            if open_items[-1:] != ["NET"]:
                raise CheckError(f"{path} line {number}: a record outside a NET list")
            if tuple(scope) == SAIF_SCOPE:
                records[match.group(1).replace("\\", "")] = match.group(2)
        elif not re.fullmatch(r"\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|DIVIDER|DATE|VENDOR)\b.*\)"
                              r"|\(TIMESCALE 1 ps\)", line):
            raise CheckError(f"{path} line {number}: unparsed line {line[:80]!r}")
    if open_items:
        raise CheckError(f"{path}: ends inside {open_items[-1]}")
    if duration is None or duration <= 0:
        raise CheckError(f"{path}: no duration")
    if not records:
        raise CheckError(f"{path}: no nets under {'/'.join(SAIF_SCOPE)}")
    return duration, records


def escape(name):
    return re.sub(r"([\[\].$/\\])", r"\\\1", name)


def write_pin_saif(design, names, duration, records, out):
    """Gives every pin the record of its net, since the simulator writes the
    tile's nets and the power analysis reads pins."""
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', f'(DESIGN "{TOP}")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {SAIF_SCOPE[0]}", f"(INSTANCE {SAIF_SCOPE[1]}", "(NET"]
    count = 0
    for port in design.module.port_order:
        for bit in design.module.pin_bits(port):
            if bit in records:
                lines.append(f"({escape(bit)} {records[bit]})")
                count += 1
    lines.append(")")
    silent = {}
    for (cell, _, pins), name in zip(design.instances, names):
        rows = []
        missing = 0
        for pin, bits in pins.items():
            for bit in bits:
                if bit in ("0", "1", "x", "z"):
                    continue
                record = records.get(bit)
                if record is None:
                    missing += 1
                else:
                    rows.append(f"({escape(pin)} {record})")
        if missing:
            silent[name] = missing
        if rows:
            lines += [f"(INSTANCE {escape(name)}", "(NET"] + rows + [")", ")"]
            count += len(rows)
    lines += [")", ")", ")"]
    Path(out).write_text("\n".join(lines) + "\n")
    return count, silent


# POWER REPORTS
def read_power(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no power report")
    rows = {}
    lines = path.read_text(errors="replace").splitlines()
    header = [line.split() for line in lines[:3]]
    if len(lines) < 4 or header[0] != ["Internal", "Switching", "Leakage", "Total"] \
            or not lines[2].startswith("-----"):
        raise CheckError(f"{path}: not an instance power report")
    for number, line in enumerate(lines[3:], 4):
        if not line.strip():
            continue
        match = POWER_ROW.fullmatch(line)
        try:
            if not match:
                raise ValueError
            values = [float(field) for field in match.groups()[:4]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError
        except ValueError:
            raise CheckError(f"{path} line {number}: unparsed line {line.strip()[:80]!r}")
        name = match.group(5).replace("\\", "")
        if name in rows:
            raise CheckError(f"{path} line {number}: {name} is listed twice")
        internal, switching, leakage, total = values
        if abs(total - internal - switching - leakage) > 1e-12 + 1e-4 * total:
            raise CheckError(f"{path} line {number}: total of {name} is not the sum of its parts")
        rows[name] = total * 1e3
    if not rows:
        raise CheckError(f"{path}: no instance rows")
    return rows


def read_annotation(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no activity annotation report")
    counts = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\d+)\s*", line)
        if not match:
            raise CheckError(f"{path} line {number}: unparsed line {line.strip()[:80]!r}")
        counts[match.group(1)] = int(match.group(2))
    if "saif" not in counts:
        raise CheckError(f"{path}: no pins annotated from the activity file")
    return counts


# GROUPS
def place_cells(design, names, grouping, power):
    breakdown = Breakdown(argparse.Namespace(clock="clk"), print)
    breakdown.rows_mw = power
    kinds, groups = breakdown.place(design, names, grouping, None)
    return kinds, groups, breakdown.notes


def sum_groups(kinds, groups, power, order):
    table = {group: {"cells": 0, "registers": 0, "register": 0.0, "logic": 0.0} for group in order}
    for name, group in groups.items():
        row = table.setdefault(group, {"cells": 0, "registers": 0, "register": 0.0, "logic": 0.0})
        row["cells"] += 1
        if kinds[name] in REGISTER_KINDS:
            row["registers"] += 1
            row["register"] += power[name]
        else:
            row["logic"] += power.get(name, 0.0) if group == "fill and taps" else power[name]
    return table


def build_table(netlist_path, power_paths, silent_cells, label):
    try:
        modules = read_netlist(netlist_path)
    except (ValueError, IndexError, UnicodeDecodeError, OSError, NetlistError) as error:
        raise CheckError(f"{netlist_path}: unreadable netlist ({error})")
    if TOP not in modules:
        raise CheckError(f"{netlist_path}: no module {TOP}")
    design = Design(modules[TOP], None, set())
    names = [name.lstrip("\\") for _, name, _ in design.instances]
    cells = {name: cell for (cell, _, _), name in zip(design.instances, names)}
    signal = {name for name, cell in cells.items() if classify_cell(cell) != "physical"}

    power = {run_name: read_power(power_paths[run_name]) for run_name in RUNS}
    problems = []
    for run_name in RUNS:
        extra = sorted(set(power[run_name]) - set(cells))
        absent = sorted(signal - set(power[run_name]))
        if extra:
            problems.append(f"{len(extra)} cells of {power_paths[run_name]} are not in the netlist, such as {extra[0]}")
        if absent:
            problems.append(f"{len(absent)} cells are missing from {power_paths[run_name]}, such as {absent[0]}")
    if problems:
        raise CheckError("\n".join(problems))

    kinds, stages, notes = place_cells(design, names, stage_of, power["timed"])
    _, merges, _ = place_cells(design, names, merge_of, power["timed"])

    # Every stage must hold cells, and every cell of it activity in both runs
    empty = [group for group in STAGE_GROUPS if group not in stages.values() and group != "fill and taps"]
    empty += [merge for merge, _, _ in MERGES if not any(
        merges[name] == merge and kinds[name] == "registers" for name in names)]
    if empty:
        raise CheckError(f"{label}: no cells in {', '.join(empty)}")
    for run_name in RUNS:
        silent = silent_cells[run_name]
        by_stage = defaultdict(int)
        for name in silent:
            by_stage[stages.get(name, "unplaced")] += 1
        if by_stage:
            raise CheckError(f"{label}: no activity in the {run_name} run for " + ", ".join(
                f"{count} cells of {group}" for group, count in sorted(by_stage.items())))

    stage_rows = {run_name: sum_groups(kinds, stages, power[run_name], STAGE_GROUPS) for run_name in RUNS}
    merge_rows = {run_name: sum_groups(kinds, {name: merges[name] for name in names
                                               if merges[name] in [m[0] for m in MERGES]},
                                       power[run_name], [m[0] for m in MERGES]) for run_name in RUNS}
    totals = {run_name: sum(power[run_name].values()) for run_name in RUNS}
    return stage_rows, merge_rows, totals, notes


def table_lines(stage_rows, merge_rows, totals):
    head = (f"{'group':<24} {'cells':>6} {'regs':>5} | {'untimed mW':>10} {'reg':>7} {'logic':>7} | "
            f"{'timed mW':>9} {'reg':>7} {'logic':>7} | {'glitch mW':>9} {'share':>6}")
    lines = [head, "-" * len(head)]
    tsv = ["\t".join(TSV_HEADER)]

    def row(group, untimed, timed):
        glitch = (timed["register"] + timed["logic"]) - (untimed["register"] + untimed["logic"])
        timed_total = timed["register"] + timed["logic"]
        share = f"{100.0 * glitch / timed_total:5.1f}%" if timed_total > 0 else "     -"
        lines.append(f"{group:<24} {untimed['cells']:6d} {untimed['registers']:5d} | "
                     f"{untimed['register'] + untimed['logic']:10.3f} {untimed['register']:7.3f} "
                     f"{untimed['logic']:7.3f} | {timed_total:9.3f} {timed['register']:7.3f} "
                     f"{timed['logic']:7.3f} | {glitch:9.3f} {share}")
        tsv.append("\t".join([group, str(untimed["cells"]), str(untimed["registers"])] + [
            f"{value:.6f}" for value in (untimed["register"], untimed["logic"], untimed["register"] + untimed["logic"],
                                         timed["register"], timed["logic"], timed_total)]))

    for group in STAGE_GROUPS:
        if stage_rows["untimed"][group]["cells"]:
            row(group, stage_rows["untimed"][group], stage_rows["timed"][group])
    lines.append("-" * len(head))
    sums = {}
    for run_name in RUNS:
        sums[run_name] = {key: sum(item[key] for item in stage_rows[run_name].values())
                          for key in ("cells", "registers", "register", "logic")}
        if abs(sums[run_name]["register"] + sums[run_name]["logic"] - totals[run_name]) > 1e-6:
            raise CheckError(f"the groups of the {run_name} run do not add up to its report's "
                             f"{totals[run_name]:.3f} mW")
    row("total", sums["untimed"], sums["timed"])
    lines += ["", "merged stages, each with the banks that share its work", head, "-" * len(head)]
    for merge, _, _ in MERGES:
        row(merge, merge_rows["untimed"][merge], merge_rows["timed"][merge])
    return lines, tsv


# RUN
def run_tool(command, environment, log_path, time_limit):
    print("run " + command)
    start = time.monotonic()
    try:
        result = subprocess.run(shlex.split(command), env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=time_limit)
        code, output = result.returncode, result.stdout
    except subprocess.TimeoutExpired:
        code, output = None, ""
    except FileNotFoundError as error:
        code, output = 127, f"{error}\n"
    Path(log_path).write_text(output)
    print(f"  exit {code}, {time.monotonic() - start:.1f} s, log {log_path}")
    return code, output


def workload(limits):
    try:
        settings = tomllib.loads(Path(limits).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{limits}: unreadable limits ({error})")
    plusarg = settings.get("power", {}).get("workload", "")
    mode = settings.get("power", {}).get("mode", "")
    periods = [clock.get("period_ns") for clock in settings.get("timing", {}).get("clock", [])
               if clock.get("name") == "clk" and mode in clock.get("modes", [])]
    if not re.fullmatch(r"test=\w+", plusarg) or len(periods) != 1:
        raise CheckError(f"{limits}: no [power] workload test and one clk period for its mode")
    return plusarg, periods[0]


def simulate(args, run_name, sdf):
    out = args.out
    saif = out / f"{run_name}.saif"
    saif.unlink(missing_ok=True)
    options = args.timed.replace("{sdf}", str(sdf)) if run_name == "timed" else args.untimed
    options += " " + args.activity.replace("{saif}", str(saif))
    plusarg, period = workload(args.limits)
    command = f"{args.simulate} {options} +{plusarg} +period_ns={period}"
    log = out / f"{run_name}.log"
    start = time.monotonic()
    code, output = run(command, [], log, time_limit=SIM_TIME_LIMIT)
    seconds = time.monotonic() - start
    cycles = re.search(r"^(\d+) cycles simulated$", output, re.M)
    if code is None:
        raise CheckError(f"the {run_name} run timed out after {SIM_TIME_LIMIT} s, see {log}")
    if code != 0 or not re.search(r"^BENCH PASS$", output, re.M) or not cycles:
        raise CheckError(f"the {run_name} run failed (exit {code}), see {log}")

    summary = subprocess.run(shlex.split(args.annotation) + [str(log)], stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True)
    lines = [line for line in summary.stdout.splitlines() if line.startswith("sdf ")]
    if run_name == "untimed":
        if lines:
            raise CheckError(f"the untimed run annotated an SDF: {lines[0]}")
        return {"cycles": int(cycles.group(1)), "seconds": seconds, "saif": saif, "log": log}
    if summary.returncode != 0 or len(lines) != 1:
        raise CheckError(f"the timed run did not annotate {sdf}: {summary.stdout.strip() or 'no summary'}, see {log}")
    problems = []
    try:
        fields = dict(item.split("=", 1) for item in lines[0].split()[2:])
        counts = {key: [int(value) for value in fields[key].split("/")] for key in ("cells", "iopath", "interconnect")}
        if any(len(pair) != 2 for pair in counts.values()) or not all(
                fields[key].isdigit() for key in ("missing", "mismatched", "unresolved", "errors")):
            raise ValueError
    except (ValueError, KeyError):
        raise CheckError(f"unparsed annotation summary {lines[0]!r}")
    if lines[0].split()[1] != str(sdf):
        problems.append(f"annotated {lines[0].split()[1]}, not {sdf}")
    for key, (done, total) in counts.items():
        if total == 0 or done != total:
            problems.append(f"{key} {done} of {total} applied")
    for key in ("missing", "mismatched", "unresolved", "errors"):
        if fields[key] != "0":
            problems.append(f"{key} {fields[key]}")
    if fields["corner"] != "typ":
        problems.append(f"{fields['corner']} values, not typical")
    if problems:
        raise CheckError(f"the timed run's SDF annotation is short: {', '.join(problems)}, see {log}")
    return {"cycles": int(cycles.group(1)), "seconds": seconds, "saif": saif, "log": log, "annotation": lines[0]}


def run_check(args):
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)
    netlist = build / "6_final.v"
    spef = build / "6_final_tt.spef"
    for path in (netlist, spef, Path(args.models)):
        if not path.is_file():
            raise CheckError(f"missing {path}")
    environment = {"GLITCH_NETLIST": str(netlist), "GLITCH_SPEF": str(spef)}
    started = time.monotonic()

    # SDF
    if args.sdf:
        sdf = Path(args.sdf)
    else:
        sdf = out / "tile_tt.sdf"
        sdf.unlink(missing_ok=True)
        code, _ = run_tool(args.pnr, {**environment, "GLITCH_STEP": "sdf", "GLITCH_SDF": str(sdf)},
                           out / "sdf.log", 600)
        if code != 0:
            raise CheckError(f"writing the SDF failed (exit {code}), see {out / 'sdf.log'}")
    if not sdf.is_file() or sdf.stat().st_size == 0:
        raise CheckError(f"no SDF {sdf}")

    # Simulations
    missing = write_file_list(out / "files.f", [args.models, str(netlist)] + args.bench)
    if missing:
        raise CheckError(f"missing {missing}")
    results = {run_name: simulate(args, run_name, sdf) for run_name in RUNS}
    if results["timed"]["cycles"] != results["untimed"]["cycles"]:
        raise CheckError(f"the runs simulated {results['timed']['cycles']} and {results['untimed']['cycles']} cycles")

    # Activity, power and table
    head = [f"{results['timed']['cycles']} cycles of the power workload at the typical corner",
            f"timed run: {results['timed']['annotation']}",
            f"runs took {results['timed']['seconds']:.0f} s timed and {results['untimed']['seconds']:.0f} s untimed"]
    power_table(out, netlist, spef, args.label, args.pnr, {run_name: results[run_name]["saif"] for run_name in RUNS},
                {}, head, started)


def power_table(out, netlist, spef, label, pnr, activity, reports, notes, started):
    """Reads each run's activity by pin into the power analysis and writes the
    table by stage. A report given in reports stands for that run's analysis."""
    out.mkdir(parents=True, exist_ok=True)
    for path in (netlist, spef):
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")
    try:
        design = Design(read_netlist(netlist)[TOP], None, set())
    except (ValueError, IndexError, KeyError, UnicodeDecodeError, OSError, NetlistError) as error:
        raise CheckError(f"{netlist}: unreadable netlist ({error})")
    names = [name.lstrip("\\") for _, name, _ in design.instances]
    environment = {"GLITCH_NETLIST": str(netlist), "GLITCH_SPEF": str(spef)}
    silent = {}
    durations = {}
    pin_counts = {}
    power_paths = {}
    for run_name in RUNS:
        durations[run_name], records = read_saif(activity[run_name])
        pins = out / f"{run_name}_pins.saif"
        pin_counts[run_name], silent[run_name] = write_pin_saif(design, names, durations[run_name], records, pins)
        if run_name in reports:
            power_paths[run_name] = Path(reports[run_name])
            continue

        power_paths[run_name] = out / f"{run_name}_power.txt"
        log = out / f"{run_name}_power.log"
        code, _ = run_tool(pnr, {**environment, "GLITCH_STEP": "power", "GLITCH_SAIF": str(pins),
                                 "GLITCH_REPORT": str(power_paths[run_name])}, log, 600)
        if code != 0:
            raise CheckError(f"the power analysis of the {run_name} run failed (exit {code}), see {log}")
        annotated = read_annotation(f"{power_paths[run_name]}.annotation")
        if annotated["saif"] != pin_counts[run_name]:
            raise CheckError(f"the power analysis took {annotated['saif']} pin activities of the "
                             f"{pin_counts[run_name]} in {pins}")
    if durations["timed"] != durations["untimed"]:
        raise CheckError(f"the runs' activity spans {durations['timed']} and {durations['untimed']} ps")

    stage_rows, merge_rows, totals, placement = build_table(netlist, power_paths, silent, label)
    lines, tsv = table_lines(stage_rows, merge_rows, totals)
    head = [f"generated by: {command_line()}",
            f"glitch power of {label}: {netlist}, {spef}"] + notes + [
            f"activity over {durations['timed'] / 1000.0:.1f} ns, pins read: {pin_counts['timed']} timed, "
            f"{pin_counts['untimed']} untimed",
            f"the whole check took {time.monotonic() - started:.0f} s"] + placement + [""]
    glitch = totals["timed"] - totals["untimed"]
    ending = ["", f"PASS glitch power: {label} {totals['untimed']:.3f} mW untimed, {totals['timed']:.3f} mW timed, "
                  f"glitch {glitch:.3f} mW ({100.0 * glitch / totals['timed']:.1f}%)"]
    text = "\n".join(head + lines + ending) + "\n"
    (out / "table.txt").write_text(text)
    (out / "table.tsv").write_text("\n".join(tsv) + "\n")
    print(text, end="")


def table_only(args):
    reports = dict(item.split("=", 1) for item in args.report)
    activity = dict(item.split("=", 1) for item in args.activity)
    if sorted(activity) != sorted(RUNS) or not set(reports) <= set(RUNS):
        raise CheckError(f"give --activity for each of {', '.join(RUNS)}, and --report only for those")
    power_table(args.out, Path(args.netlist), Path(args.spef), args.label, args.pnr, activity, reports, [],
                time.monotonic())


# DECISIONS
def read_tsv(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no table")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != TSV_HEADER:
        raise CheckError(f"{path}: not a glitch power table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TSV_HEADER):
                raise ValueError
            rows[fields[0]] = {key: float(value) for key, value in zip(TSV_HEADER[1:], fields[1:])}
        except ValueError:
            raise CheckError(f"{path} line {number}: unparsed line {line[:80]!r}")
    return rows


def decide(args):
    base, new = read_tsv(args.base), read_tsv(args.new)
    lines = [f"generated by: {command_line()}",
             f"merges of {args.new_label} against {args.base_label}, timed power of each merged stage "
             f"(registers and logic)", ""]
    head = (f"{'merge':<24} {'stages':<34} {args.base_label + ' mW':>9} {args.new_label + ' mW':>9} "
            f"{'change':>8} {'regs saved':>10} {'glitch':>8}  decision")
    lines += [head, "-" * len(head)]
    taken = 0
    for label, stages, _ in MERGES:
        if label not in base or label not in new:
            raise CheckError(f"{label}: not in both tables")
        old, fresh = base[label], new[label]
        saved = old["timed_register_mw"] - fresh["timed_register_mw"]
        extra = (fresh["timed_logic_mw"] - fresh["untimed_logic_mw"]) - (old["timed_logic_mw"] - old["untimed_logic_mw"])
        decision = "taken" if fresh["timed_mw"] < old["timed_mw"] else "not taken"
        taken += decision == "taken"
        lines.append(f"{label:<24} {stages:<34} {old['timed_mw']:9.3f} {fresh['timed_mw']:9.3f} "
                     f"{fresh['timed_mw'] - old['timed_mw']:+8.3f} {saved:10.3f} {extra:+8.3f}  {decision}")
    lines += ["", "regs saved: timed register power of the base less the new; glitch: the new merge's glitch "
                  "power in its logic less the base's", "",
              f"PASS glitch power decisions: {taken} of {len(MERGES)} merges taken"]
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description="Power of a routed tile by stage, with and without cell delays.")
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="write the kit's timed cell models for both flavours")
    models.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    models.add_argument("--out", required=True)

    check = commands.add_parser("run", help="SDF, both simulations, power and the table of one routed tile")
    check.add_argument("--build", required=True, help="routed tile folder with 6_final.v and 6_final_tt.spef")
    check.add_argument("--label", required=True, help="name of the tile in the table")
    check.add_argument("--out", type=Path, required=True)
    check.add_argument("--models", required=True, help="timed cell models")
    check.add_argument("--bench", action="append", required=True)
    check.add_argument("--limits", required=True, help="limits file that names the power workload")
    check.add_argument("--pnr", required=True, help="command that runs checks/glitch_power.tcl")
    check.add_argument("--simulate", required=True, help="simulator command line, reading OUT/files.f")
    check.add_argument("--timed", required=True, help="simulator options of the timed run, {sdf} for the file")
    check.add_argument("--untimed", required=True, help="simulator options of the untimed run")
    check.add_argument("--activity", required=True, help="simulator options that write {saif}")
    check.add_argument("--annotation", required=True, help="command that summarizes a log's SDF annotation")
    check.add_argument("--sdf", help="an SDF to use in place of writing one")

    table = commands.add_parser("table", help="power and the table of one routed tile from the runs' activity")
    table.add_argument("--netlist", required=True)
    table.add_argument("--spef", required=True)
    table.add_argument("--label", required=True)
    table.add_argument("--out", type=Path, required=True)
    table.add_argument("--pnr", required=True, help="command that runs checks/glitch_power.tcl")
    table.add_argument("--activity", action="append", default=[], help="RUN=FILE, the simulator's SAIF of a run")
    table.add_argument("--report", action="append", default=[], help="RUN=FILE, a power report that stands for "
                                                                      "the analysis of a run")

    compare = commands.add_parser("decide", help="decision table of the merges from two tables")
    compare.add_argument("--base", required=True)
    compare.add_argument("--new", required=True)
    compare.add_argument("--base-label", required=True)
    compare.add_argument("--new-label", required=True)
    compare.add_argument("--out")
    args = parser.parse_args()

    try:
        if args.command == "models":
            write_models(args.kit, args.out)
        elif args.command == "run":
            run_check(args)
        elif args.command == "table":
            table_only(args)
        else:
            decide(args)
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"FAIL glitch power: {line}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
