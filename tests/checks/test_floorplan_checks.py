# Utilization and channel checks on small databases

from conftest import case


def test_utilization_within_plan(openroad_check):
    code, output = openroad_check("utilization.py", "utilization_good.def", "vrf_lane", start="0.56")
    assert code == 0
    assert "PASS vrf_lane utilization: 0.602" in output
    assert "5 fill cells left out" in output


def test_utilization_over_plan(openroad_check):
    code, output = openroad_check("utilization.py", "utilization_full.def", "vrf_lane", start="0.56")
    assert code == 1
    assert "FAIL vrf_lane utilization: 0.722" in output


def test_starting_utilization_off_plan(openroad_check):
    code, output = openroad_check("utilization.py", "utilization_good.def", "vrf_lane", start="0.52")
    assert code == 1
    assert "FAIL vrf_lane starting utilization: 0.520" in output


def test_utilization_without_start(openroad_check):
    code, output = openroad_check("utilization.py", "utilization_good.def", "vrf_lane")
    assert code == 1
    assert "cannot run" in output


def test_channels_narrow(openroad_check):
    code, output = openroad_check("channels.py", "channels_good.def")
    assert code == 0
    assert output.count("PASS") == 5


def test_channel_too_wide(openroad_check):
    code, output = openroad_check("channels.py", "channels_wide.def")
    assert code == 1
    assert "FAIL channel u_part1 to u_part2: 11.000 um wide" in output
