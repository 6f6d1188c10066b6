"""Tests of scripts/view_async_slews.py on a small view"""

import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "view_async_slews.py"

VIEW = """library (small) {
  cell (small) {
    pin("out") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("100,110",\\
 "120,130");
        }
        rise_transition(template_2) {
 values("5,6");
        }
        cell_fall(template_1) {
 values("101,111",\\
 "121,131");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("200,210",\\
 "220,230");
        }
        cell_fall(template_1) {
 values("201,211",\\
 "221,231");
        }
      }
    }
    pin("in") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("10,11");
        }
        fall_constraint(template_3) {
 values("12,13");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("-5,-4");
        }
      }
    }
  }
}
"""


def run(tmp_path, table, view=VIEW):
    view_path = tmp_path / "small.lib"
    if not view_path.exists():
        view_path.write_text(view)
    table_path = tmp_path / "table.txt"
    table_path.write_text(table)
    result = subprocess.run([sys.executable, str(SCRIPT), "--view", str(view_path), "--table", str(table_path)],
                            capture_output=True, text=True)
    return result, view_path.read_text()


def numbers(text, start, count):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text[start:])[:count]]


def test_moves_each_figure_towards_the_worse_side(tmp_path):
    table = "# port related figure off on\nout clk earliest 100.0 97.5\nout clk latest 200.0 201.0\n" \
            "in clk hold 10.0 10.25\nin clk setup -5.0 -5.5\n"
    result, text = run(tmp_path, table)
    assert result.returncode == 0, result.stdout
    assert "3 arcs moved" in result.stdout
    # Earlier group lowered by 2.5, transitions untouched
    assert 'values("97.5,107.5",\\\n "117.5,127.5")' in text
    assert 'values("98.5,108.5",\\\n "118.5,128.5")' in text
    assert 'values("5,6")' in text
    # Later group raised by 1
    assert 'values("201,211",\\\n "221,231")' in text
    assert 'values("202,212",\\\n "222,232")' in text
    # Hold raised, setup (better with the arcs on) left alone
    assert 'values("10.25,11.25")' in text and 'values("12.25,13.25")' in text
    assert 'values("-5,-4")' in text
    assert "view_async_slews.py */" in text.split("\n")[1]


def test_unchanged_view_without_worse_figures(tmp_path):
    result, text = run(tmp_path, "out clk earliest 100.0 100.0\nin clk setup -5.0 -5.2\n")
    assert result.returncode == 0, result.stdout
    assert "view unchanged" in result.stdout
    assert text == VIEW


def test_refuses_a_view_moved_already(tmp_path):
    table = "out clk earliest 100.0 99.0\n"
    first, _ = run(tmp_path, table)
    assert first.returncode == 0, first.stdout
    second, _ = run(tmp_path, table)
    assert second.returncode == 1
    assert "moved already" in second.stdout


def test_fails_on_an_unparsed_line(tmp_path):
    result, text = run(tmp_path, "out clk earliest 100.0\n")
    assert result.returncode == 1
    assert "unparsed" in result.stdout
    assert text == VIEW


def test_fails_on_a_missing_pin(tmp_path):
    result, text = run(tmp_path, "other clk earliest 100.0 99.0\n")
    assert result.returncode == 1
    assert "no timing group at pin other" in result.stdout
    assert text == VIEW


def test_fails_on_a_single_clock_arc(tmp_path):
    view = VIEW.replace('timing_type : rising_edge;\n        cell_rise(template_1) {\n values("200',
                        'timing_type : falling_edge;\n        cell_rise(template_1) {\n values("200')
    assert view != VIEW
    result, _ = run(tmp_path, "out clk earliest 100.0 99.0\n", view)
    assert result.returncode == 1
    assert "1 rising_edge arcs of out from clk, not 2" in result.stdout
