# Flat timing run in sta on a small design of five partitions

import os
import shutil

import pytest

from conftest import case

CONFIG = case("flat_tiny", "vrf_top.toml")


@pytest.fixture
def layout(tmp_path):
    """A copy of the small design's flow outputs, for a test to break."""
    folder = tmp_path / "layout"
    shutil.copytree(case("flat_tiny"), folder)
    return folder


def run_flat(python_check, folder):
    return python_check("flat_timing.py", "--flow-dir", str(folder), "--config", CONFIG,
                        "--out", str(folder / "reports"), "--jobs", "1")


def test_flat_timing_annotated(python_check, layout):
    code, output = run_flat(python_check, layout)
    assert code == 0
    assert "func ss: 6 parasitics files" in output
    assert "PASS func ss parasitics: 6 files, 0 drivers unannotated, 0 partially" in output
    assert "PASS func ff hold" in output


def test_flat_timing_net_left_out(python_check, layout):
    spef = layout / "vrf_lane" / "6_final.spef"
    text = spef.read_text()
    start = text.index("*D_NET stored")
    spef.write_text(text[:start] + text[text.index("*END", start) + len("*END"):])
    code, output = run_flat(python_check, layout)
    assert code == 1
    assert "FAIL func ss parasitics: 6 files, 4 drivers unannotated, 0 partially" in output


def test_flat_timing_spef_missing(python_check, layout):
    os.remove(layout / "vrf_mask" / "6_final.spef")
    code, output = run_flat(python_check, layout)
    assert code == 1
    assert "FAIL func ff: cannot run" in output and "vrf_mask/6_final.spef does not exist" in output


def test_flat_timing_netlist_missing(python_check, layout):
    os.remove(layout / "vrf_lane" / "6_final.v")
    code, output = run_flat(python_check, layout)
    assert code == 1
    assert "FAIL func ss: cannot run" in output and "vrf_lane/6_final.v does not exist" in output
