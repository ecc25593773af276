# ----------------------------------------------------------------------------
# test_ir_parsing.py  Layout, bump and solver file reading of the IR scripts
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys
import tomllib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts" / "ir"))

import bumps  # noqa: E402
import layout_reader  # noqa: E402
import static_ir  # noqa: E402

# ============================================================================
# Small L-shaped layout
# ============================================================================
# A 200 x 150 um die with its north-east quarter cut away above y = 100 and
# east of x = 100. VDD wires run under the columns at x = 25 and 125, VSS
# under x = 75 and 175, and one slice sits at the origin.
SMALL_DEF = """\
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 150000 ) ( 100000 150000 ) ( 100000 100000 ) ( 200000 100000 ) ( 200000 0 ) ;
COMPONENTS 3 ;
    - g_slice\\[0\\].u_slice tau_slice + FIXED ( 10000 10000 ) N ;
    - g_slice\\[1\\].u_slice tau_slice + FIXED ( 110000 10000 ) FS ;
    - fill_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 24200 500 ) ( 24200 149500 )
      NEW M9 1600 + SHAPE STRIPE ( 27000 500 ) ( 27000 149500 )
      NEW M9 1600 + SHAPE STRIPE ( 125000 500 ) ( 125000 99500 )
      NEW M6 0 + SHAPE STRIPE ( 30000 20000 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 150000 20000 ) via6_7_544_288_3_2_340_80
      NEW M7 544 + SHAPE STRIPE ( 30000 11000 ) ( * 89000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 75000 500 ) ( 75000 149500 )
      NEW M9 1600 + SHAPE STRIPE ( 175000 500 ) ( 175000 99500 )
      NEW M6 0 + SHAPE STRIPE ( 40000 30000 ) via6_7_544_288_3_2_340_80
      NEW M6 0 + SHAPE STRIPE ( 140000 30000 ) via6_7_544_288_3_2_340_80 ;
END SPECIALNETS
END DESIGN
"""

SLICE_SIZE = (80.0, 80.0)


@pytest.fixture
def small_layout(tmp_path):
    path = tmp_path / "small.def"
    path.write_text(SMALL_DEF)
    return layout_reader.read_def(path)


def test_outline_components_and_routes(small_layout):
    assert small_layout.outline[:3] == [(0.0, 0.0), (0.0, 150.0), (100.0, 150.0)]
    assert set(small_layout.components) == {"g_slice[0].u_slice", "g_slice[1].u_slice"}
    assert small_layout.components["g_slice[1].u_slice"].orientation == "FS"
    wires = [wire for wire in small_layout.wires if wire.layer == "M9"]
    assert len(wires) == 5
    assert wires[0].box() == pytest.approx((23.4, -0.3, 25.0, 150.3))
    strap = [wire for wire in small_layout.wires if wire.layer == "M7"]
    assert strap[0].start == (30.0, 11.0) and strap[0].end == (30.0, 89.0)
    vias = sorted((via.net, via.point) for via in small_layout.vias)
    assert vias[0] == ("VDD", (30.0, 20.0))
    assert all(via.layer == "M6" for via in small_layout.vias)


def test_missing_dieearea_is_an_error(tmp_path):
    path = tmp_path / "broken.def"
    path.write_text(SMALL_DEF.replace("DIEAREA", "#DIEAREA"))
    with pytest.raises(layout_reader.LayoutError):
        layout_reader.read_def(path)


def test_unterminated_section_is_an_error(tmp_path):
    path = tmp_path / "broken.def"
    path.write_text(SMALL_DEF.replace("END SPECIALNETS\n", ""))
    with pytest.raises(layout_reader.LayoutError):
        layout_reader.read_def(path)


def test_rectangle_routes_are_refused(tmp_path):
    path = tmp_path / "rect.def"
    path.write_text(SMALL_DEF.replace("NEW M9 1600 + SHAPE STRIPE ( 27000 500 ) ( 27000 149500 )",
                                      "NEW M9 0 + RECT ( 26000 500 28000 149500 )"))
    with pytest.raises(layout_reader.LayoutError):
        layout_reader.read_def(path)


# ============================================================================
# Outline and orientation geometry
# ============================================================================
def test_boxes_in_the_notch_are_outside(small_layout):
    outline = small_layout.outline
    assert layout_reader.box_inside_polygon((17, 117, 33, 133), outline)
    assert not layout_reader.box_inside_polygon((117, 117, 133, 133), outline)
    assert not layout_reader.box_inside_polygon((92, 92, 108, 108), outline)
    assert not layout_reader.box_inside_polygon((80, 80, 120, 160), outline)


@pytest.mark.parametrize("orientation, expected", [
    ("N", (5.0, 10.0)), ("S", (75.0, 70.0)), ("FN", (75.0, 10.0)), ("FS", (5.0, 70.0)),
])
def test_points_into_the_macro_frame(orientation, expected):
    component = layout_reader.Component("u", "tau_slice", (100.0, 200.0), orientation)
    assert layout_reader.to_local(component, SLICE_SIZE, (105.0, 210.0)) == pytest.approx(expected)


def test_macro_size_from_lef(tmp_path):
    lef = tmp_path / "block.lef"
    lef.write_text("MACRO tau_slice\n  CLASS BLOCK ;\n  SIZE 171.018 BY 149.85 ;\nEND tau_slice\n")
    assert layout_reader.read_macro_size(lef, "tau_slice") == (171.018, 149.85)
    with pytest.raises(layout_reader.LayoutError):
        layout_reader.read_macro_size(lef, "other")


# ============================================================================
# Bump list
# ============================================================================
def test_bumps_skip_the_notch_and_alternate_by_column(small_layout):
    found = bumps.build(small_layout)
    sites = {(net, x, y) for net, x, y, _ in found}
    assert ("VDD", 25.0, 125.0) in sites
    assert not any(x > 100 and y > 100 for _, x, y in sites)
    assert all(net == ("VDD" if int(x) % 100 == 25 else "VSS") for net, x, _ in sites)
    assert len(found) == 4 * 2 + 2


def test_feed_points_lie_on_the_wires_under_the_pad(small_layout):
    found = {(net, x, y): points for net, x, y, points in bumps.build(small_layout)}
    points = found[("VDD", 25.0, 25.0)]
    assert {x for x, _ in points} == {24.2, 27.0}
    assert len(points) == 2 * bumps.POINTS_PER_WIRE
    assert min(y for _, y in points) == pytest.approx(25.0 - 8.0 + 0.8)
    assert max(y for _, y in points) == pytest.approx(25.0 + 8.0 - 0.8)


def test_bump_without_a_wire_is_an_error(small_layout):
    small_layout.wires = [wire for wire in small_layout.wires if not (wire.net == "VSS" and wire.start[0] == 175.0)]
    with pytest.raises(layout_reader.LayoutError, match="VSS bump at \\(175, 25\\)"):
        bumps.build(small_layout)


def test_rendered_list_reads_back(small_layout, tmp_path):
    path = tmp_path / "bumps.toml"
    path.write_text(bumps.render(bumps.build(small_layout), "small.def"))
    assert path.read_text().splitlines()[3].startswith("# Generated by scripts/ir/bumps.py")
    points = static_ir.read_bumps(path)
    assert len(points["VDD"]) == (3 * 2 + 2 * 1) * bumps.POINTS_PER_WIRE
    static_ir.check_on_wires(points, small_layout)
    with open(path, "rb") as stream:
        assert "sources" in tomllib.load(stream)["power"]


# ============================================================================
# IR script inputs
# ============================================================================
def test_bump_file_without_a_net_is_refused(tmp_path):
    path = tmp_path / "bumps.toml"
    path.write_text('[power.sources]\nVDD = [["M9", 1.0, 2.0]]\n')
    with pytest.raises(static_ir.InputError, match="VSS"):
        static_ir.read_bumps(path)


def test_malformed_bump_entry_is_refused(tmp_path):
    path = tmp_path / "bumps.toml"
    path.write_text('[power.sources]\nVDD = [["M9", 1.0]]\nVSS = [["M9", 1.0, 2.0]]\n')
    with pytest.raises(static_ir.InputError, match="not \\[layer, x, y\\]"):
        static_ir.read_bumps(path)


def test_feed_point_off_the_grid_is_refused(small_layout):
    points = {"VDD": [("M9", 50.0, 25.0)], "VSS": [("M9", 75.0, 25.0)]}
    with pytest.raises(static_ir.InputError, match="lies on no M9 wire of VDD"):
        static_ir.check_on_wires(points, small_layout)


def test_crossings_move_into_the_slice_frame(small_layout):
    crossings = static_ir.slice_crossings(small_layout, SLICE_SIZE)
    assert crossings["g_slice[0].u_slice"]["VDD"] == [(20.0, 10.0)]
    assert crossings["g_slice[1].u_slice"]["VSS"] == [(30.0, 60.0)]
    assert static_ir.sparsest_copy(crossings) == "g_slice[0].u_slice"


def test_tiles_find_the_free_tile_inside_the_outline(small_layout):
    boxes, positions = static_ir.tiles(small_layout, SLICE_SIZE)
    assert set(boxes) == {"slice 0", "slice 1"}
    small_layout.components.pop("g_slice[1].u_slice")
    small_layout.components["g_slice[2].u_slice"] = layout_reader.Component(
        "g_slice[2].u_slice", "tau_slice", (10.0, 60.0), "N")
    small_layout.components["g_slice[3].u_slice"] = layout_reader.Component(
        "g_slice[3].u_slice", "tau_slice", (110.0, 10.0), "N")
    boxes, positions = static_ir.tiles(small_layout, (40.0, 40.0))
    assert boxes["hub"] == (110.0, 60.0, 150.0, 100.0)
    assert positions["hub"] == (1, 1)
    assert static_ir.tile_of((120.0, 70.0), boxes) == "hub"
    assert static_ir.tile_of((105.0, 5.0), boxes) == "channels"


VOLTAGES = """\
Instance,Terminal,Layer,X location,Y location,Voltage
u_a,VDD,M1,20.0,20.0,0.695
g_slice\\[0\\].u_slice,VDD,M1,50.0,50.0,0.690
u_b,VDD,M1,5.0,5.0,0.699
"""


def test_voltages_give_the_worst_drop_by_tile(tmp_path):
    path = tmp_path / "distribute.VDD.csv"
    path.write_text(VOLTAGES)
    rows = static_ir.read_voltages(path)
    assert rows[1][0] == "g_slice[0].u_slice"
    boxes = {"slice 0": (10.0, 10.0, 90.0, 90.0)}
    worst = static_ir.worst_drops(rows, "VDD", 0.7, boxes)
    assert worst["slice 0"][0] == pytest.approx(0.010)
    assert worst["slice 0"][1] == "g_slice[0].u_slice"
    assert worst["channels"][0] == pytest.approx(0.001)
    ground = static_ir.worst_drops([("u", 1.0, 1.0, 0.004)], "VSS", 0.7)
    assert ground["all"][0] == pytest.approx(0.004)


@pytest.mark.parametrize("text, message", [
    ("Instance,Voltage\nu_a,0.7\n", "unexpected header"),
    ("Instance,Terminal,Layer,X location,Y location,Voltage\nu_a,VDD,M1,1.0,2.0\n", "5 fields"),
    ("Instance,Terminal,Layer,X location,Y location,Voltage\nu_a,VDD,M1,1.0,2.0,high\n", "could not convert"),
    ("Instance,Terminal,Layer,X location,Y location,Voltage\n", "no voltages"),
])
def test_unreadable_voltages_are_refused(tmp_path, text, message):
    path = tmp_path / "bad.csv"
    path.write_text(text)
    with pytest.raises(static_ir.InputError, match=message):
        static_ir.read_voltages(path)


def test_missing_voltages_are_refused(tmp_path):
    with pytest.raises(static_ir.InputError, match="missing"):
        static_ir.read_voltages(tmp_path / "none.csv")


def test_power_table(tmp_path):
    path = tmp_path / "power.tsv"
    path.write_text("instance\tmaster\twatts\nu_a\tBUFx2_ASAP7_75t_R\t1e-6\nu_ram\tfakeram_256x64\t0.004\n")
    power = static_ir.read_power(path)
    assert power["u_a"] == ("BUFx2_ASAP7_75t_R", 1e-6)
    path.write_text("instance\tmaster\twatts\nu_a\tBUFx2_ASAP7_75t_R\n")
    with pytest.raises(static_ir.InputError, match="2 fields"):
        static_ir.read_power(path)


def test_workloads_follow_the_macro_counts():
    banks = {bank: f"u_run_buffers.g_bank[{bank}].u_bank.u_ram" for bank in range(16)}
    loads = static_ir.slice_workloads(banks)
    assert sum(loads["distribute"].values()) == pytest.approx(2 * 3.0e-3 + 14 * 0.1e-3)
    assert sum(loads["bist_buffer0"].values()) == pytest.approx(8 * 3.0e-3 + 8 * 0.1e-3)
    assert loads["bist_buffer1"][banks[15]] == pytest.approx(3.0e-3)


def test_job_words_are_quoted_for_tcl():
    assert static_ir.tcl_word("u_run_buffers.g_bank[0].u_bank.u_ram") == "{u_run_buffers.g_bank[0].u_bank.u_ram}"
    assert static_ir.tcl_word([["clk", 714]]) == "{{clk 714}}"


def test_missing_bump_file_fails_the_run(tmp_path):
    for name in ("top.def", "slice.def", "slice.lef"):
        (tmp_path / name).write_text("")
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "ir" / "static_ir.py"),
         "--top-def", str(tmp_path / "top.def"), "--slice-def", str(tmp_path / "slice.def"),
         "--slice-lef", str(tmp_path / "slice.lef"), "--bumps", str(tmp_path / "none.toml"),
         "--out", str(tmp_path / "out"), "--platform", str(tmp_path / "platform")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL read")
    assert "none.toml is missing" in result.stdout


# ============================================================================
# The top's own outline and the committed list
# ============================================================================
# The L outline of the top: 744.024 x 497.4 um with the notch north-east of
# (195.006, 335.592).
TOP_OUTLINE = [(0.0, 0.0), (744.024, 0.0), (744.024, 335.592), (195.006, 335.592),
               (195.006, 497.4), (0.0, 497.4)]


def test_top_outline_takes_117_bumps():
    sites = bumps.bump_sites(TOP_OUTLINE)
    assert len(sites) == 15 * 7 + 4 * 3
    assert sum(net == "VDD" for net, _, _ in sites) == 62
    assert not any(x > 195.006 and y + bumps.PAD_UM / 2 > 335.592 for _, x, y in sites)
    assert ("VSS", 175.0, 475.0) in sites and ("VDD", 725.0, 325.0) in sites


def test_committed_list_reads():
    path = ROOT / "signoff" / "tau_top.bumps.toml"
    assert "Generated by scripts/ir/bumps.py" in path.read_text().splitlines()[3]
    points = static_ir.read_bumps(path)
    for net in static_ir.NETS:
        assert len(points[net]) % bumps.POINTS_PER_WIRE == 0
        assert {layer for layer, _, _ in points[net]} == {"M9"}


# ============================================================================
# Slice current at the M7 crossings
# ============================================================================
def test_loads_go_to_the_nearest_crossing_on_the_nearest_pin():
    crossings = [((10.0, 20.0), None), ((30.0, 20.0), None), ((10.0, 60.0), None), ((30.0, 60.0), None)]
    loads = [(12.0, 25.0, 1.0), (28.0, 19.0, 2.0), (21.0, 55.0, 4.0), (5.0, 44.0, 8.0)]
    assert static_ir.crossing_shares(loads, crossings) == [1.0, 2.0, 8.0, 4.0]


def test_feeds_keep_each_slice_total(small_layout):
    crossings = static_ir.copy_crossings(small_layout, SLICE_SIZE)
    assert crossings["g_slice[1].u_slice"]["VSS"] == [((30.0, 60.0), (140.0, 30.0))]
    loads = {"bist": [(5.0, 5.0, 0.01), (70.0, 70.0, 0.02)]}
    feeds, watts = static_ir.slice_feeds(crossings, loads)
    assert [feed[:3] for feed in feeds[:2]] == [["ir_feed_0_VDD_0", "ir_feed_VDD", "VDD"],
                                               ["ir_feed_0_VSS_0", "ir_feed_VSS", "VSS"]]
    assert feeds[0][3:] == pytest.approx([30.0 - 0.272, 20.0 - 0.144])
    assert watts["bist"]["ir_feed_1_VDD_0"] == pytest.approx(0.03)


def test_slice_without_a_strap_of_one_net_is_refused(small_layout):
    small_layout.vias = [via for via in small_layout.vias if not (via.net == "VSS" and via.point[0] < 100)]
    crossings = static_ir.copy_crossings(small_layout, SLICE_SIZE)
    with pytest.raises(static_ir.InputError, match="g_slice\\[0\\].u_slice has no M7 crossing on VSS"):
        static_ir.slice_feeds(crossings, {"bist": [(5.0, 5.0, 0.01)]})


def test_feed_blocks_carry_one_pin_each(tmp_path):
    path = tmp_path / "feeds.lef"
    static_ir.write_feed_lef(path)
    text = path.read_text()
    assert "MACRO ir_feed_VDD" in text and "USE GROUND" in text
    assert text.count("LAYER M6 ;") == 2


def test_hierarchy_adds_the_slice_drop_per_rail():
    rows = [
        {"level": "slice", "net": "VDD", "workload": "bist_buffer0", "drop_pct": 0.6},
        {"level": "slice", "net": "VDD", "workload": "bist_buffer1", "drop_pct": 0.5},
        {"level": "top", "net": "VDD", "workload": "bist", "tile": "slice 3", "drop_pct": 2.45},
        {"level": "top", "net": "VDD", "workload": "bist", "tile": "hub", "drop_pct": 2.9},
    ]
    summed = static_ir.hierarchy_rows(rows, 3.0)
    assert len(summed) == 1
    assert summed[0]["drop_pct"] == pytest.approx(3.05)
    assert not summed[0]["pass"]


# ============================================================================
# Drop split by layer
# ============================================================================
import ir_split  # noqa: E402

# Bump on M9 at (0, 0), strap down to M7 and a pin on M1
SPLIT_NETWORK = """\
* Netlist for VDD on default
R0 Node_M9_0_0 Node_M9_0_5000 R=1.0
R1 Node_M9_0_5000 Node_M8_0_5000 R=0.5
R2 Node_M8_0_5000 Node_M7_0_5000 R=0.25
R3 Node_M7_0_5000 Node_M7_0_9000 R=2.0
R4 Node_M7_0_9000 ITermNode_M1_0_9000 R=1.000000e-03
I0 ITermNode_M1_0_9000 0 DC 1.000e-03
V0 Node_M9_0_0 0 DC 0.700000
"""


def test_split_follows_the_path_to_the_bump(tmp_path):
    path = tmp_path / "bist.VDD.sp"
    path.write_text(SPLIT_NETWORK)
    network = ir_split.read_network(path)
    volts = {"node_m9_0_0": 0.7, "node_m9_0_5000": 0.699, "node_m8_0_5000": 0.6985,
             "node_m7_0_5000": 0.69825, "node_m7_0_9000": 0.69625, "itermnode_m1_0_9000": 0.696249}
    paths = ir_split.worst_paths(network, volts, "VDD", lambda x, y: "slice 0")
    split = paths["slice 0"]["split"]
    assert paths["slice 0"]["drop"] == pytest.approx(3.751e-3)
    assert split["M9"] == pytest.approx(1e-3) and split["M8-M9"] == pytest.approx(0.5e-3)
    assert split["M7"] == pytest.approx(2e-3) and split["pin"] == pytest.approx(1e-6)


def test_split_refuses_a_node_without_voltage(tmp_path):
    path = tmp_path / "bist.VDD.sp"
    path.write_text(SPLIT_NETWORK)
    with pytest.raises(ir_split.SplitError, match="without a voltage"):
        ir_split.worst_paths(ir_split.read_network(path), {"node_m9_0_0": 0.7}, "VDD", lambda x, y: "hub")


def test_split_refuses_an_unknown_element(tmp_path):
    path = tmp_path / "bist.VDD.sp"
    path.write_text(SPLIT_NETWORK + "C0 Node_M9_0_0 0 1p\n")
    with pytest.raises(ir_split.SplitError, match="unexpected element C0"):
        ir_split.read_network(path)
