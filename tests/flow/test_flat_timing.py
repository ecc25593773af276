# ----------------------------------------------------------------------------
# test_flat_timing.py  Flat timing script on small good and bad inputs
# ----------------------------------------------------------------------------
import os
import pathlib
import stat
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
DRIVER = ROOT / "scripts" / "flat_timing" / "flat_timing.py"
sys.path.insert(0, str(DRIVER.parent))
import flat_timing  # noqa: E402

SLICES = 8
FLOP = "DFFHQNx1_ASAP7_75t_R"
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"


# ============================================================================
# Small design
# ============================================================================
# A slice of one flop and one inverter, and a top that chains eight of them
# between two buffers.
def slice_netlist():
    return f"""module tau_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire stored;
  {FLOP} held (.CLK(clk), .D(d), .QN(stored));
  {INVERTER} turn (.A(stored), .Y(q));
endmodule
"""


def top_netlist(slices=SLICES, syntax_error=False):
    lines = ["module tau_top (clk_core, din, dout);",
             "  input clk_core;", "  input din;", "  output dout;",
             f"  wire [{slices}:0] chain;",
             f"  {BUFFER} entry (.A(din), .Y(chain[0]));"]
    for index in range(slices):
        lines.append(f"  tau_slice \\g_slice[{index}].u_slice  "
                     f"(.clk(clk_core), .d(chain[{index}]), .q(chain[{index + 1}]));")
    lines.append(f"  {BUFFER} leave (.A(chain[{slices}]), .Y(dout));")
    lines.append("endmodule" if not syntax_error else "endmodul")
    return "\n".join(lines) + "\n"


def spef(design, nets):
    """SPEF with one grounded capacitance and one resistor per load."""
    text = [f'*SPEF "ieee 1481-1999"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""',
            '*PROGRAM ""', '*VERSION ""', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
            "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, driver, loads in nets:
        text += [f"*D_NET {net} 0.002", "*CONN"]
        # A port drives as an input and loads as an output
        text.append(f"*I {driver} O" if ":" in driver else f"*P {driver} I")
        for load in loads:
            text.append(f"*I {load} I" if ":" in load else f"*P {load} O")
        text += ["*CAP", f"1 {driver} 0.002", "*RES"]
        for index, load in enumerate(loads, 1):
            text.append(f"{index} {driver} {load} 10")
        text += ["*END", ""]
    return "\n".join(text) + "\n"


def slice_nets(drop=()):
    nets = [("clk", "clk", ["held:CLK"]), ("d", "d", ["held:D"]),
            ("stored", "held:QN", ["turn:A"]), ("q", "turn:Y", ["q"])]
    return [net for net in nets if net[0] not in drop]


def top_nets(slices=SLICES):
    pins = [f"g_slice\\[{index}\\]\\.u_slice" for index in range(slices)]
    nets = [("clk_core", "clk_core", [f"{pin}:clk" for pin in pins]),
            ("din", "din", ["entry:A"]),
            ("chain[0]", "entry:Y", [f"{pins[0]}:d"])]
    for index in range(1, slices):
        nets.append((f"chain[{index}]", f"{pins[index - 1]}:q", [f"{pins[index]}:d"]))
    nets.append((f"chain[{slices}]", f"{pins[-1]}:q", ["leave:A"]))
    nets.append(("dout", "leave:Y", ["dout"]))
    return nets


def constraints(folder, period):
    folder.mkdir()
    for mode in ("func", "shift", "mbist"):
        (folder / f"{mode}.sdc").write_text(
            f"create_clock -name clk_core -period {period} [get_ports clk_core]\n"
            "set_input_delay 10 -clock clk_core [get_ports din]\n"
            "set_output_delay 10 -clock clk_core [get_ports dout]\n")
    return folder


@pytest.fixture
def design(tmp_path):
    files = {
        "slice": tmp_path / "tau_slice.v", "top": tmp_path / "tau_top.v",
        "slice_spef": tmp_path / "tau_slice.spef", "top_spef": tmp_path / "tau_top.spef",
    }
    files["slice"].write_text(slice_netlist())
    files["top"].write_text(top_netlist())
    files["slice_spef"].write_text(spef("tau_slice", slice_nets()))
    files["top_spef"].write_text(spef("tau_top", top_nets()))
    files["constraints"] = constraints(tmp_path / "constraints", 714)
    files["tight"] = constraints(tmp_path / "tight", 20)
    return files


def run_driver(tmp_path, files, *extra, timer=None, constraint_folder="constraints"):
    command = [sys.executable, str(DRIVER), "--out", str(tmp_path / "reports"),
               "--slice-netlist", str(files["slice"]), "--top-netlist", str(files["top"]),
               "--constraints", str(files[constraint_folder]), "--clocks", "ideal", "--jobs", "2"]
    if timer:
        command += ["--timer", str(timer)]
    command += [str(word) for word in extra]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def with_spef(files):
    return ["--slice-spef", files["slice_spef"], "--top-spef", files["top_spef"]]


# ============================================================================
# Timer
# ============================================================================
# The timer must be present: a missing one fails these tests, never skips them.
def test_timer_is_present():
    timer = flat_timing.default_timer()
    assert timer, "no timer named by OPENROAD_EXE or the tools include"
    assert os.access(timer, os.X_OK) or subprocess.run(["which", timer]).returncode == 0


# ============================================================================
# Good inputs
# ============================================================================
def test_annotated_design_passes(tmp_path, design):
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func", "shift")
    assert status == 0, output
    summary = (tmp_path / "reports" / "summary.txt").read_text()
    assert "PASS timing met in 4 sessions" in output
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            figures = (tmp_path / "reports" / f"{mode}_{corner}" / "figures.txt").read_text()
            assert "unannotated_timed        0" in figures
            assert f"{mode:<6} {corner:<6}" in summary


def test_unannotated_run_is_marked(tmp_path, design):
    status, output = run_driver(tmp_path, design, "--no-parasitics", "--modes", "func", "--corners", "slow")
    assert status == 0, output
    assert "Top parasitics     none" in output
    assert "Slice parasitics   none" in output


def test_missed_timing_is_a_figure_unless_required(tmp_path, design):
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func",
                                constraint_folder="tight")
    assert status == 0, output
    assert "MISS timing in 2 of 2 sessions" in output
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func",
                                "--require-met", constraint_folder="tight")
    assert status == 1, output
    assert "FAIL timing missed" in output


def test_missed_timing_needs_its_pending_row(tmp_path, design):
    pending = tmp_path / "pending"
    pending.write_text("other_key   a listed miss\n")
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func",
                                "--pending-key", "flat_timing_test", "--pending", pending,
                                constraint_folder="tight")
    assert status == 1, output
    assert "has no row flat_timing_test" in output
    pending.write_text("flat_timing_test   setup missed\n")
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func",
                                "--pending-key", "flat_timing_test", "--pending", pending,
                                constraint_folder="tight")
    assert status == 0, output
    assert "listed under flat_timing_test" in output


def test_pending_row_without_a_miss_fails(tmp_path, design):
    pending = tmp_path / "pending"
    pending.write_text("flat_timing_test   setup missed\n")
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func",
                                "--pending-key", "flat_timing_test", "--pending", pending)
    assert status == 1, output
    assert "remove the row" in output


# ============================================================================
# Bad inputs
# ============================================================================
def test_spef_missing_a_net_fails(tmp_path, design):
    design["slice_spef"].write_text(spef("tau_slice", slice_nets(drop=("stored",))))
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func", "--corners", "slow")
    assert status == 1, output
    assert "timed drivers without parasitics" in output
    assert "g_slice\\[0\\].u_slice/held/QN" in output


def test_missing_netlist_fails(tmp_path, design):
    design["slice"] = tmp_path / "absent.v"
    status, output = run_driver(tmp_path, design, *with_spef(design))
    assert status == 1
    assert "FAIL missing slice netlist" in output


def test_missing_spef_without_flag_fails(tmp_path, design):
    status, output = run_driver(tmp_path, design, "--slice-spef", design["slice_spef"])
    assert status == 1
    assert "a SPEF is needed for each level" in output


def test_broken_netlist_fails_the_session(tmp_path, design):
    design["top"].write_text(top_netlist(syntax_error=True))
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func", "--corners", "fast")
    assert status == 1, output
    assert "session exit" in output


def test_wrong_slice_count_fails(tmp_path, design):
    design["top"].write_text(top_netlist(slices=7))
    design["top_spef"].write_text(spef("tau_top", top_nets(slices=7)))
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func", "--corners", "slow")
    assert status == 1, output
    assert "expected 8" in output


def fake_timer(tmp_path, body):
    script = tmp_path / "fake_timer"
    script.write_text("#!/bin/sh\n" + body)
    script.chmod(script.stat().st_mode | stat.S_IEXEC)
    return script


def test_missing_report_fails(tmp_path, design):
    timer = fake_timer(tmp_path, 'printf "slices 8\\n" > "$FLAT_REPORTS/figures.txt"\n')
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func", "--corners", "slow",
                                timer=timer)
    assert status == 1, output
    assert "report missing or unread" in output


def test_unreadable_figures_fail(tmp_path, design):
    body = ('printf "setup_worst_ps\\n" > "$FLAT_REPORTS/figures.txt"\n'
            ': > "$FLAT_REPORTS/setup_paths.rpt"\n: > "$FLAT_REPORTS/hold_paths.rpt"\n')
    status, output = run_driver(tmp_path, design, *with_spef(design), "--modes", "func", "--corners", "slow",
                                timer=fake_timer(tmp_path, body))
    assert status == 1, output
    assert "cannot read" in output


# ============================================================================
# Path reading
# ============================================================================
def test_paths_are_read_in_order(tmp_path):
    report = tmp_path / "paths.rpt"
    report.write_text(
        "Startpoint: g_slice[2].u_slice/a_q (rising edge-triggered flip-flop clocked by clk_core)\n"
        "Endpoint: u_hub.b_q (rising edge-triggered flip-flop clocked by clk_core)\n"
        "Path Group: clk_core\nPath Type: max\n\n"
        "         -12.50   slack (VIOLATED)\n\n"
        "Startpoint: din (input port clocked by clk_core)\n"
        "Endpoint: u_hub.c_q (rising edge-triggered flip-flop clocked by clk_core)\n"
        "Path Group: clk_core\nPath Type: max\n\n"
        "          30.00   slack (MET)\n")
    paths = flat_timing.read_paths(report)
    assert [path["slack"] for path in paths] == [-12.5, 30.0]
    assert flat_timing.region(paths[0]) == "slice 2 to top"
    assert flat_timing.region(paths[1]) == "top"
