# Clock slew, flat timing and clock boundary judged from tables written before

from conftest import case

VIEWS = case("boundary_views", "{level}_{corner}.lib")


def test_clock_slew_good(python_check):
    code, output = python_check("clock_slew.py", "--tables", case("slew_good.txt"))
    assert code == 0
    assert "PASS vrf_lane func tt: worst 52.1 ps at u_bank1/row_reg/CLK, 2 clock pins, 0 over 60 ps" in output
    assert "PASS vrf_lane shift ss: worst 61.3 ps at u_bank1/row_reg/CLK, 2 clock pins, 0 over 62 ps" in output
    assert output.count("PASS vrf_lane") == 6


def test_clock_slew_over_limit(python_check):
    code, output = python_check("clock_slew.py", "--tables", case("slew_slow.txt"))
    assert code == 1
    assert "FAIL vrf_mask shift tt: worst 64.8 ps at u_mask/bits_reg/CLK, 3 clock pins, 1 over 60 ps" in output


def test_clock_slew_slow_corner_over_sdc_limit(python_check):
    code, output = python_check("clock_slew.py", "--tables", case("slew_ss_over.txt"))
    assert code == 1
    assert "FAIL vrf_lane func ss: worst 71.3 ps at u_bank1/row_reg/CLK, 2 clock pins, 1 over 62 ps" in output
    assert "PASS vrf_lane func tt" in output


def test_clock_slew_corner_missing(python_check):
    code, output = python_check("clock_slew.py", "--tables", case("slew_tt_only.txt"))
    assert code == 1
    assert "no table holds vrf_lane func ss" in output


def test_clock_slew_unread_line(python_check):
    code, output = python_check("clock_slew.py", "--tables", case("slew_garbled.txt"))
    assert code == 1
    assert "cannot run" in output and "line 3" in output


def test_flat_timing_good(python_check):
    code, output = python_check("flat_timing.py", "--reports-dir", case("flat_good"))
    assert code == 0
    assert output.count("PASS") == 13
    assert "PASS func ss setup: WNS 213.2 ps" in output


def test_flat_timing_hold_violated(python_check):
    code, output = python_check("flat_timing.py", "--reports-dir", case("flat_hold"))
    assert code == 1
    assert "FAIL func ff hold: WNS -12.9 ps, TNS -25.5 ps, 2 endpoints violated" in output
    assert "func ff hold miss    -12.9 ps at u_lane1/u_bank0/row_reg/SI" in output


def test_clock_boundary_good(python_check):
    code, output = python_check("clock_boundary.py", "--tables-dir", case("boundary_good"), "--views", VIEWS)
    assert code == 0
    assert "PASS ss u_mask/clk: pin 168.3 ps + own 132.0 ps = 300.3 ps, -0.4 ps from the top's mean (at most 55.6)" in output
    assert output.count("PASS ff") == 3


def test_clock_boundary_late_partition(python_check):
    code, output = python_check("clock_boundary.py", "--tables-dir", case("boundary_late"), "--views", VIEWS)
    assert code == 1
    assert "FAIL ss u_mask/clk: pin 248.3 ps + own 132.0 ps = 380.3 ps, +79.6 ps from the top's mean" in output


def test_missing_input_fails(python_check, tmp_path):
    code, output = python_check("flat_timing.py", "--reports-dir", str(tmp_path))
    assert code == 1
    assert "FAIL flat timing: cannot run" in output and "does not exist" in output
