#!/usr/bin/env python3
"""Write damaged copies of an ECO's input and result that the ECO stage must reject."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))

from eco_def import Def, connections, split_net  # noqa: E402


def statement(layout, section, test):
    for key in layout.names(section):
        text = layout.text(section, key)
        if test(key, text):
            return key, text
    raise SystemExit(f"no {section} statement to damage in {layout.path}")


def replace(text, old, new):
    assert text.count(old) >= 1, f"'{old[:60]}' is not in the layout"
    return text.replace(old, new, 1)


def shift_first_point(text, amount):
    match = re.search(r"\( (-?\d+) (-?\d+|\*)", text)
    assert match, "no point to shift"
    return text[:match.start(1)] + str(int(match.group(1)) + amount) + text[match.end(1):]


# RESULT
# Each copy of the spliced DEF changes one held part, or a touched net
def held_faults(result, touched, text):
    faults = {}
    key, net = statement(result, "NETS", lambda k, t: k not in touched and "USE SIGNAL" in t and "ROUTED" in t)
    faults["held_wire"] = (replace(text, net, shift_first_point(net, 36)), f"1 held nets changed, such as {key}")
    key, net = statement(result, "NETS", lambda k, t: k not in touched and "USE CLOCK" in t and "ROUTED" in t)
    faults["clock_wire"] = (replace(text, net, shift_first_point(net, 36)), f"1 held nets changed, such as {key}")
    key, cell = statement(result, "COMPONENTS", lambda k, t: "FILLER" not in t and "TAP" not in t)
    faults["cell"] = (replace(text, cell, shift_first_point(cell, 54)), f"COMPONENTS: 1 changed or removed, 0 added, such as {key}")
    key, fill = statement(result, "COMPONENTS", lambda k, t: "FILLER" in t)
    count = len(result.names("COMPONENTS"))
    damaged = replace(text, fill + "\n", "")
    faults["fill"] = (replace(damaged, f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;"),
                      f"COMPONENTS: 1 changed or removed, 0 added, such as {key}")
    key, pin = statement(result, "PINS", lambda k, t: "PLACED" in t or "FIXED" in t)
    placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+)", pin)
    moved = pin[:placed.start(1)] + str(int(placed.group(1)) + 72) + pin[placed.end(1):]
    faults["pin"] = (replace(text, pin, moved), f"PINS: 1 changed or removed, 0 added, such as {key}")
    key, supply = statement(result, "SPECIALNETS", lambda k, t: "ROUTED" in t)
    faults["supply"] = (replace(text, supply, shift_first_point(supply, 36)), f"SPECIALNETS: 1 changed or removed, 0 added, such as {key}")
    key, via = statement(result, "VIAS", lambda k, t: "RECT" in t)
    faults["via"] = (replace(text, via, shift_first_point(via, 4)), f"VIAS: {key} changed or removed")
    key = sorted(touched)[0]
    net = result.text("NETS", key)
    head = net.split("\n")[0].rstrip()
    faults["unrouted"] = (replace(text, net, head + " ;"), f"the touched net {key} has no wiring")
    extra = head.replace(" ) + USE", " ) ( PIN extra_pin ) + USE", 1)
    assert extra != head, f"no connection list to extend in {key}"
    faults["rewired"] = (replace(text, head, extra), f"the touched net {key} has other pins")
    cut = text.index("END NETS")
    faults["truncated"] = (text[:cut], "FAIL ECO DEF")
    return faults


# DATABASE
# A touched net's patch on a held wire is a short, and a lost segment an open
def database_faults(result, touched, text):
    key = sorted(touched)[0]
    net = result.text("NETS", key)
    other, held = statement(result, "NETS", lambda k, t: k not in touched and re.search(r"ROUTED M2 \( \d+ \d+ \)", t))
    x, y = re.search(r"ROUTED M2 \( (\d+) (\d+) \)", held).groups()
    lines = net.split("\n")
    shorted = "\n".join(lines[:2] + [f"      NEW M2 ( {x} {y} ) RECT ( -9 -9 9 9 ) "] + lines[2:])
    faults = {"db_short": (replace(text, net, shorted), "design rule violations")}
    segments = [line for line in lines[1:] if re.search(r"\) \( ", line)]
    assert segments, f"no wire segment in {key}"
    faults["db_open"] = (replace(text, net, net.replace(segments[0] + "\n", "", 1)), "wiring faults")
    return faults


# INPUT
# A held wire on a touched pin leaves the router a short it can't move, and
# metal over a whole cell leaves its pins no way in
def pin_of(source, touched, lef_text):
    for key in sorted(touched):
        for instance, pin in sorted(connections(split_net(source.text("NETS", key))[0])):
            if instance == "PIN" or instance not in source.sections["COMPONENTS"][1]:
                continue
            cell = source.text("COMPONENTS", instance)
            match = re.search(r"- \S+ (\S+) .*PLACED \( (-?\d+) (-?\d+) \) (N|FS) ;", cell)
            macro = re.search(rf"^MACRO {re.escape(match.group(1))}$(.*?)^END {re.escape(match.group(1))}$",
                              lef_text, re.M | re.S) if match else None
            port = re.search(rf"PIN {re.escape(pin)}\n.*?LAYER M1 ;\s+RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;",
                             macro.group(1), re.S) if macro else None
            if port and "INPUT" in macro.group(1).split(f"PIN {pin}\n")[1].split("END")[0]:
                height = float(re.search(r"SIZE [\d.]+ BY ([\d.]+)", macro.group(1)).group(1))
                width = float(re.search(r"SIZE ([\d.]+) BY", macro.group(1)).group(1))
                x1, y1, x2, y2 = (float(value) for value in port.groups())
                if match.group(4) == "FS":
                    y1, y2 = height - y2, height - y1
                x, y = int(match.group(2)), int(match.group(3))
                box = (x + round(x1 * 1000), y + round(y1 * 1000), x + round(x2 * 1000), y + round(y2 * 1000))
                return instance, pin, box, (x, y, x + round(width * 1000), y + round(height * 1000))
    raise SystemExit("no touched input pin of a cell in N or FS")


def input_faults(source, touched, text, lef_text):
    instance, pin, box, cell = pin_of(source, touched, lef_text)
    key, net = statement(source, "NETS", lambda k, t: k not in touched and "USE SIGNAL" in t and "ROUTED" in t)
    first = net.split("\n")[1]
    faults = {}
    patch = f"\n      NEW M1 ( {box[0]} {box[1]} ) RECT ( 0 0 {box[2] - box[0]} {box[3] - box[1]} ) "
    faults["pin_short"] = (replace(text, first, first + patch), "router violations")
    patch = f"\n      NEW M2 ( {cell[0]} {cell[1]} ) RECT ( 0 0 {cell[2] - cell[0]} {cell[3] - cell[1]} ) "
    faults["shut_in"] = (replace(text, first, first + patch), "detailed route of the touched nets stopped")
    return faults, f"{instance}/{pin}"


# JOINS
# A join that moves the kept wire of its net, and a net that is to keep a
# wire that it lacks
def join_faults(source, result, joins, source_text, result_text):
    key = sorted(joins)[0]
    net = result.text("NETS", key)
    wired = [line for line in net.split("\n")[1:] if re.search(r"\) \( ", line)]
    assert wired, f"no wire segment in {key}"
    faults = {"kept_wire": (replace(result_text, wired[0], shift_first_point(wired[0], 36)),
                            f"the kept wiring of {key} changed", "join_result")}
    net = source.text("NETS", key)
    head = net.split("\n")[0].rstrip()
    faults["join_unwired"] = (replace(source_text, net, head + " ;"),
                              f"touched net {key} is to keep its wiring and has none", "join_input")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the edited layout's DEF")
    parser.add_argument("--result", required=True, help="the spliced DEF")
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", required=True, action="append", help="cell LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--join-source", required=True, help="the edited layout's DEF with kept wires")
    parser.add_argument("--join-result", required=True, help="its spliced DEF")
    parser.add_argument("--joins", required=True, help="the nets that keep their wires, each with a new pin")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    touched = {line.strip() for line in open(args.nets) if line.strip()}
    source = Def(args.source)
    result = Def(args.result)
    lef_text = "".join(open(lef).read() for lef in args.lef)

    for name, (text, expect) in held_faults(result, touched, open(args.result).read()).items():
        (out / f"{name}.def").write_text(text)
        (out / f"{name}.expect").write_text(expect + "\n")
        (out / f"{name}.kind").write_text("result\n")
    for name, (text, expect) in database_faults(result, touched, open(args.result).read()).items():
        (out / f"{name}.def").write_text(text)
        (out / f"{name}.expect").write_text(expect + "\n")
        (out / f"{name}.kind").write_text("database\n")
    faults, where = input_faults(source, touched, open(args.source).read(), lef_text)
    for name, (text, expect) in faults.items():
        (out / f"{name}.def").write_text(text)
        (out / f"{name}.expect").write_text(expect + "\n")
        (out / f"{name}.kind").write_text("input\n")
    joins = {line.split()[0] for line in open(args.joins) if line.strip()}
    assert joins, f"no net keeps its wire in {args.joins}"
    for name, (text, expect, kind) in join_faults(Def(args.join_source), Def(args.join_result), joins,
                                                   open(args.join_source).read(),
                                                   open(args.join_result).read()).items():
        (out / f"{name}.def").write_text(text)
        (out / f"{name}.expect").write_text(expect + "\n")
        (out / f"{name}.kind").write_text(kind + "\n")
    print(f"wrote {len(faults)} damaged inputs at {where} and the damaged results in {out}")


if __name__ == "__main__":
    main()
