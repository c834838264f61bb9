import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
spec = importlib.util.spec_from_file_location("scan_faults", ROOT / "tests" / "cases" / "scan" / "faults.py")
faults = importlib.util.module_from_spec(spec)
spec.loader.exec_module(faults)

# Routed netlists write hierarchical names escaped, and some names that need no
# escape are escaped all the same
NETLIST = r"""module top (scan_in, scan_out);
 input scan_in;
 output scan_out;
 wire \u_core.link[2] ;
 wire plain_link;
 SDFHx1_ASAP7_75t_L \u_core.word_cell[2]$_DFF_P_  (.CLK(clk),
    .QN(\u_core.link[2] ),
    .SE(\net.scan_en[0] ),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \atom_valid$_SDFFE_PP0P_  (.CLK(clk),
    .QN(plain_link),
    .SE(scan_en),
    .SI(\u_core.link[2] ));
 BUFx2_ASAP7_75t_L output1 (.A(plain_link),
    .Y(scan_out));
endmodule
"""


def pins_of(text):
    module = faults.parse_netlist(text, "test")["top"]
    return {name: pins for _, name, pins in module.instances}


def test_escaped_instances_are_found_by_their_read_names():
    spans = faults.PinSpans(NETLIST, "top")
    assert set(spans.pins) == {r"\u_core.word_cell[2]$_DFF_P_", "atom_valid$_SDFFE_PP0P_", "output1"}
    assert NETLIST[slice(*spans.connection("atom_valid$_SDFFE_PP0P_", "SI"))] == r"\u_core.link[2] "
    assert NETLIST.endswith("endmodule\n", spans.body_end)


def test_an_escaped_net_swapped_with_a_plain_one_reads_back():
    spans = faults.PinSpans(NETLIST, "top")
    first, second = r"\u_core.word_cell[2]$_DFF_P_", "atom_valid$_SDFFE_PP0P_"
    first_span, second_span = spans.connection(first, "SI"), spans.connection(second, "SI")
    swapped = faults.replace(NETLIST, [(*first_span, NETLIST[slice(*second_span)]),
                                       (*second_span, NETLIST[slice(*first_span)])])
    pins = pins_of(swapped)
    assert pins[first]["SI"] == [r"\u_core.link[2]"]
    assert pins[second]["SI"] == ["scan_in"]
    assert pins[first]["SE"] == [r"\net.scan_en[0]"]


def test_a_missing_instance_stops_the_script():
    spans = faults.PinSpans(NETLIST, "top")
    try:
        spans.connection("u_core.word_cell[2]$_DFF_P_", "SI")
    except SystemExit as stop:
        assert "not found" in str(stop)
    else:
        raise AssertionError("an unknown instance was found")
