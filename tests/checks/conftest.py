# Shared helpers of the check tests

import os
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "checks")
CHECKS = os.path.join(ROOT, "flow", "checks")


def run_check(*command):
    """Run a check and return its exit code and output, printed for the test log."""
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output)
    return result.returncode, output


@pytest.fixture
def python_check():
    def run(script, *arguments):
        return run_check(sys.executable, os.path.join(CHECKS, script), *arguments)
    return run


@pytest.fixture
def openroad_check(tmp_path):
    """Build a database from a case's DEF, then run an OpenDB check on it."""
    def run(script, def_name, *arguments, start=None):
        database = str(tmp_path / "case.odb")
        build = ["openroad", "-no_init", "-exit", "-python", os.path.join(ROOT, "tests", "checks", "make_database.py"),
                 os.path.join(CASES, "tiny.lef"), os.path.join(CASES, def_name), database]
        code, output = run_check(*build, *([start] if start else []))
        assert code == 0 and os.path.exists(database), output
        return run_check("openroad", "-no_init", "-exit", "-python", os.path.join(CHECKS, script),
                         *arguments, database)
    return run


def case(*parts):
    return os.path.join(CASES, *parts)
