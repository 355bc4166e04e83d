from pathlib import Path

import pytest

import gen_probe_cases

CASES = Path(__file__).resolve().parents[1] / "cases"


@pytest.mark.parametrize("build", gen_probe_cases.CASES, ids=lambda build: build.__name__)
def test_committed_probe_case_is_current(build, tmp_path):
    index = gen_probe_cases.CASES.index(build)
    case = gen_probe_cases.Case(build.__name__, gen_probe_cases.FIRST_SEED + index)
    build(case)
    case.write(tmp_path, "model/gen_probe_cases.py")
    for suffix in ("in", "exp"):
        name = f"{build.__name__}.{suffix}.hex"
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name
