# ----------------------------------------------------------------------------
# test_bench_ports.py  Testbench port includes from the RTL
# ----------------------------------------------------------------------------
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import bench_ports  # noqa: E402

MODULE = """\
module tau_unit #(
  parameter int SLICES = 8
) (
  input  logic                           clk,
  input  logic [SLICES-1:0]              data_valid,
  // lint pragma
  output logic [63:0]                    data_out,
  input  logic                           rst_n,
  input  logic                           test_tms,
  input  logic [SLICES-1:0]              map_ready,
  output logic [2*SLICES+TOP_CHAINS-1:0] test_so
);
endmodule
"""


@pytest.fixture
def ports(tmp_path):
    path = tmp_path / "tau_unit.sv"
    path.write_text(MODULE)
    return bench_ports.read_ports(path, "tau_unit")


# ============================================================================
# Port list
# ============================================================================
def test_ports_in_rtl_order(ports):
    assert [name for _, _, name in ports] == ["clk", "data_valid", "data_out", "rst_n", "test_tms", "map_ready",
                                              "test_so"]
    assert ports[2] == ("output", "[63:0]", "data_out")


def test_scan_ports_take_the_bench_chain_count(ports):
    assert ports[-1] == ("output", "[CHAINS-1:0]", "test_so")


def test_unread_port_is_an_error(tmp_path):
    path = tmp_path / "tau_unit.sv"
    path.write_text(MODULE.replace("input  logic                           rst_n,", "inout  wire rst_n,"))
    with pytest.raises(bench_ports.PortError):
        bench_ports.read_ports(path, "tau_unit")


def test_missing_module_is_an_error(tmp_path):
    path = tmp_path / "other.sv"
    path.write_text(MODULE)
    with pytest.raises(bench_ports.PortError):
        bench_ports.read_ports(path, "tau_other")


# ============================================================================
# Includes
# ============================================================================
def test_stimulus_puts_resets_first(ports):
    assert [name for _, _, name in bench_ports.functional_inputs(ports)] == ["rst_n", "data_valid", "map_ready"]


def test_inputs_leave_map_ready_to_the_bench(ports):
    text = "\n".join(bench_ports.inputs_include("tau_unit", "tau_unit.sv", ports))
    assert "map_ready =" not in text
    assert "test_tms   = 1'b1;" in text
    assert "data_valid = '0;" in text


def test_committed_includes_match_the_rtl():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "bench_ports.py"), "--check"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
