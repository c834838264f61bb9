import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "eco_keep"


def eco_def(*args):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "eco_def.py"), *map(str, args)],
                          capture_output=True, text=True)


def test_trim_takes_the_branch_to_lost_pins(tmp_path):
    layout = tmp_path / "layout.def"
    joins = tmp_path / "joins.txt"
    shutil.copy(CASES / "layout.def", layout)
    shutil.copy(CASES / "joins.txt", joins)
    run = eco_def("trim", "--source", layout, "--trims", CASES / "trims.txt", "--joins", joins)
    assert run.returncode == 0, run.stdout
    assert "trimmed tie: 9 paths taken away on M1 M2 M3 V1 V2" in run.stdout
    assert "routed again whole over: over: the wire still reaches a pin that left it" in run.stdout
    assert layout.read_text() == (CASES / "trimmed.def").read_text()
    assert joins.read_text().split("\n") == ["tie", ""]

    held = tmp_path / "held.txt"
    run = eco_def("layers", "--source", CASES / "layout.def", "--out", layout, "--lef", CASES / "tech.lef",
                  "--held", held)
    assert run.returncode == 0, run.stdout
    assert held.read_text() == '["V0", "V3", "M4"]\n'


def test_trim_patches_a_junction_left_under_the_minimum_area(tmp_path):
    layout = tmp_path / "stub.def"
    joins = tmp_path / "joins.txt"
    shutil.copy(CASES / "stub.def", layout)
    joins.write_text("stub\n")
    run = eco_def("trim", "--source", layout, "--trims", CASES / "stub_trims.txt", "--joins", joins,
                  "--lef", CASES / "tech.lef")
    assert run.returncode == 0, run.stdout
    assert "trimmed stub: 4 paths taken away on M1 M2 M3 V1 V2, 1 patched to the minimum area" in run.stdout
    assert layout.read_text() == (CASES / "stub_trimmed.def").read_text()


def test_layers_refuse_an_unknown_via(tmp_path):
    layout = tmp_path / "layout.def"
    layout.write_text((CASES / "trimmed.def").read_text().replace("( 300 100 ) VIA12", "( 300 100 ) VIA1X"))
    run = eco_def("layers", "--source", CASES / "layout.def", "--out", layout, "--lef", CASES / "tech.lef",
                  "--held", tmp_path / "held.txt")
    assert run.returncode == 1
    assert "FAIL ECO layers: via VIA1X has no layers to read" in run.stdout


def test_splice_joins_a_new_pin_to_the_kept_wire(tmp_path):
    out = tmp_path / "joined.def"
    run = eco_def("splice", "--source", CASES / "join_source.def", "--routed", CASES / "join_routed.def",
                  "--nets", CASES / "join_nets.txt", "--joins", CASES / "join_parts.txt", "--out", out)
    assert run.returncode == 0, run.stdout
    assert "nets that keep their wiring 1, joins routed 1" in run.stdout
    assert "wire length on M3 0.20 um" in run.stdout
    assert "wire length on M2" not in run.stdout
    text = out.read_text()
    assert "      NEW M1 ( 900 100 ) VIA12\n      NEW M3 ( 500 100 ) ( 500 300 )\n" in text
    assert text.count("ROUTED M2 ( 100 100 ) ( 900 * )") == 1


def test_splice_refuses_a_join_to_another_net(tmp_path):
    out = tmp_path / "joined.def"
    run = eco_def("splice", "--source", CASES / "join_source.def", "--routed", CASES / "join_routed_stray.def",
                  "--nets", CASES / "join_nets.txt", "--joins", CASES / "join_parts.txt", "--out", out)
    assert run.returncode == 1
    assert "FAIL ECO DEF: the router's eco_join_1 joins [('u3', 'A')], not pins of kept" in run.stdout
    assert not out.exists()
