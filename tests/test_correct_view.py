"""Tests of scripts/correct_view.py on a small view written in the form of
OpenROAD's write_timing_model."""

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "correct_view.py"

LIB = """library (blk_ss) {
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("100.0");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("50.0");
        }
        fall_constraint(scalar) {
          values("52.0");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-80.0");
        }
        fall_constraint(scalar) {
          values("-79.0");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0, 4.0");
          values("300.0,310.0,330.0");
        }
        rise_transition(template_1) {
          index_1("1.0, 2.0, 4.0");
          values("10.0,20.0,40.0");
        }
        cell_fall(template_1) {
          index_1("1.0, 2.0, 4.0");
          values("298.0,308.0,328.0");
        }
        fall_transition(template_1) {
          index_1("1.0, 2.0, 4.0");
          values("9.0,19.0,39.0");
        }
      }
    }
  }
}
"""

PORTS = """# port rf kind value_ps
# load 1.0
d rise hold 60.0
d fall hold 61.0
d rise setup -70.0
d fall setup -72.0
q rise out_min 270.0
q rise out_max 290.0
q fall out_min 268.0
q fall out_max 287.0
"""


def run(tmp_path, lib=LIB, ports=PORTS):
    (tmp_path / "m.lib").write_text(lib)
    (tmp_path / "p.tsv").write_text(ports)
    out = tmp_path / "o.lib"
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "m.lib"),
                             str(tmp_path / "p.tsv"), str(out)],
                            capture_output=True, text=True)
    return result, out


def test_arcs_take_the_measured_figures(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert 'values("270.00000,280.00000,300.00000")' in text   # rise, 30 ps earlier
    assert 'values("268.00000,278.00000,298.00000")' in text   # fall
    assert 'values("10.0,20.0,40.0")' in text                   # transitions kept
    assert 'values("60.00000")' in text and 'values("61.00000")' in text
    assert 'values("-70.00000")' in text and 'values("-72.00000")' in text
    assert 'values("100.0")' in text                            # clock tree path kept


def test_missing_measurement_fails(tmp_path):
    ports = "\n".join(l for l in PORTS.splitlines() if not l.startswith("q fall out_min"))
    result, out = run(tmp_path, ports=ports)
    assert result.returncode == 1
    assert "q: output arc without a measured fall arrival" in result.stderr
    assert not out.exists()


def test_measurement_without_arc_fails(tmp_path):
    result, _ = run(tmp_path, ports=PORTS + "x rise hold 1.0\n")
    assert result.returncode == 1
    assert "have no arc" in result.stderr


def test_output_later_than_model_fails(tmp_path):
    result, _ = run(tmp_path, ports=PORTS.replace("q rise out_min 270.0", "q rise out_min 310.0"))
    assert result.returncode == 1
    assert "earlier than the measured earliest path" in result.stderr


def test_check_less_strict_than_model_fails(tmp_path):
    result, _ = run(tmp_path, ports=PORTS.replace("d rise hold 60.0", "d rise hold 40.0"))
    assert result.returncode == 1
    assert "less strict" in result.stderr


def test_unparsed_line_fails(tmp_path):
    result, _ = run(tmp_path, ports=PORTS + "q rise\n")
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


def test_two_dimensional_check_fails(tmp_path):
    lib = LIB.replace('rise_constraint(scalar) {\n          values("50.0");',
                      'rise_constraint(t2) {\n          index_1("1,2");\n          index_2("1,2");\n          values("50.0,51.0","52.0,53.0");')
    result, _ = run(tmp_path, lib=lib)
    assert result.returncode == 1
