# SLVT share, scan chains and IR drop shares on small inputs

from conftest import case


def test_slvt_share_within_limit(python_check):
    code, output = python_check("slvt_share.py", "--top", "vrf_top", case("slvt_top.v"), case("slvt_lane_good.v"))
    assert code == 0
    assert "PASS vrf_lane SLVT share: 1 of 5 cells, 20.00%" in output
    assert "PASS die SLVT share: 3 of 14 cells, 21.43%" in output


def test_slvt_share_over_limit(python_check):
    code, output = python_check("slvt_share.py", "--top", "vrf_top", case("slvt_top.v"), case("slvt_lane_heavy.v"))
    assert code == 1
    assert "FAIL vrf_lane SLVT share: 2 of 5 cells, 40.00%" in output
    assert "FAIL die SLVT share: 5 of 14 cells, 35.71%" in output


def test_scan_chains_good(python_check):
    code, output = python_check("scan_chains.py", "--top", "vrf_top", case("scan_top.v"), case("scan_good.v"))
    assert code == 0
    assert "PASS vrf_top chains on clk: 3 chains, 2 to 250 flops, at most 250" in output
    assert "PASS vrf_top scan coverage: 256 of 256 scan flops on a chain" in output


def test_scan_chain_too_long(python_check):
    code, output = python_check("scan_chains.py", "--top", "vrf_top", case("scan_top.v"), case("scan_long.v"))
    assert code == 1
    assert "FAIL vrf_top chains on clk: 3 chains, 2 to 251 flops, at most 250; over: chains 2" in output


def test_scan_chain_on_two_clocks(python_check):
    code, output = python_check("scan_chains.py", "--top", "vrf_top", case("scan_mixed.v"))
    assert code == 1
    assert "FAIL vrf_top chains on one clock each: 1 of 2 chains on one clock port; chain 0 on clk, dbg_clk" in output


def test_ir_shares_good(python_check):
    code, output = python_check("ir_share.py", "--signoff-dir", case("ir_good"))
    assert code == 0
    assert "PASS stack VDD: top 1.2% + vrf_lane 0.31% = 1.51%, at most 2.0%" in output


def test_ir_lane_over_share(python_check):
    code, output = python_check("ir_share.py", "--signoff-dir", case("ir_lane_over"))
    assert code == 1
    assert "FAIL vrf_lane VDD: 0.45% (2.8 mV), share 0.4%" in output


def test_ir_not_run(python_check):
    code, output = python_check("ir_share.py", "--signoff-dir", case("ir_not_run"))
    assert code == 1
    assert "has no ir check" in output
