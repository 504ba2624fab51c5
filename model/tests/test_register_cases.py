"""Generated register and trace cases."""

import os
import random
import subprocess
import sys

import pytest

MODEL = os.path.join(os.path.dirname(__file__), os.pardir)
sys.path.insert(0, MODEL)

import gen_register_cases  # noqa: E402


@pytest.mark.parametrize("name", [name for name, *_ in gen_register_cases.CASES])
def test_committed_case_matches_generator(name):
    stim, exp, summary = gen_register_cases.build(name)
    print(f"\n{summary}")
    for suffix, text in ((".stim", stim), (".exp", exp)):
        path = os.path.join(gen_register_cases.CASES_DIR, name + suffix)
        with open(path) as handle:
            assert handle.read() == text, f"{path} is not what the generator writes"
    assert gen_register_cases.case_errors(stim, exp) == []


def test_check_mode_catches_an_edited_register_line(tmp_path):
    # break check: an expected register value changed by hand makes --check fail
    out = str(tmp_path)
    script = os.path.join(MODEL, "gen_register_cases.py")
    subprocess.run([sys.executable, script, "--out", out, "registers_access"], check=True,
                   capture_output=True)
    path = os.path.join(out, "registers_access.exp")
    lines = open(path).read().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith("reg read 0000"))
    lines[index] = lines[index].replace("504f4331", "504f4330")
    open(path, "w").write("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, script, "--out", out, "--check", "registers_access"],
                            capture_output=True, text=True)
    assert result.returncode != 0 and "0 passed, 1 failed" in result.stdout


def test_format_check_rejects_bad_lines():
    # break check: register and trace lines outside their format are reported
    assert gen_register_cases.case_errors("reg_read 12\n", "") != []
    assert gen_register_cases.case_errors("", "reg read 0000 00 504f4331\n") != []
    assert gen_register_cases.case_errors("", "trace 01 ff 0 0 0 0\n") != []
    assert gen_register_cases.case_errors("reg_write 0010 0000d6d8\ntrace_check\n",
                                          "reg write 0010 00\n") == []


def test_read_of_an_unknown_address_expects_status_2():
    case = gen_register_cases.RegisterCase("probe", "probe", random.Random(1))
    case.reg_read(0x028)
    case.reg_write("SCRATCH", 0x1234_5678)
    case.reg_read("SCRATCH")
    assert case.exp[-3:] == ["reg read 0028 02 00000000 ffffffff", "reg write 001c 00",
                             "reg read 001c 00 12345678 ffffffff"]
