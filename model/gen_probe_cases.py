#!/usr/bin/env python3
"""Write the probe cases that the mutant probes of tests/probes run.

They go to tests/cases under names of their own, beside the cases of
gen_cases.py, whose files the bench of the release holds fixed.
"""
import argparse
from pathlib import Path

import trsm
from gen_cases import Case
from trsm import LOWER, UPPER

ROOT = Path(__file__).resolve().parents[1]
FIRST_SEED = 2000


def probe_ecc_last_read(case):
    """A double error in a word that the inversion reads last, with the tile in either slot."""
    for shape, word, text in ((LOWER, (15, 15), "lower"), (UPPER, (8, 9), "upper")):
        case.config(shape, 2)
        for slot in (0, 1):
            case.factor(errors=[(word, (1, 37))],
                        label=f"{text} factor with a double error at {word[0]},{word[1]}, read late in the inversion")
            assert case.tile(label=f"tile into slot {slot}, queued during the inversion") == [trsm.DONE_ERROR]
            case.status()


def probe_reset_pivot(case):
    """A factor whose every pivot is zero, then a clean one.

    The bench resets the block during the first factor's inversion and sends
    the second half right after the reset.
    """
    case.config(LOWER, 1, label="config NB=1 for the factor cut off by the reset")
    matrix = case.random_factor(LOWER, 1)
    for k in range(8):
        matrix[k][k] = 0
    assert case.factor(matrix, label="factor with every pivot zero") == []
    case.config(LOWER, 1, label="config NB=1 after the reset")
    case.factor(label="clean factor")
    assert case.tile(label="tile") == [trsm.DONE]
    case.status()


CASES = [probe_ecc_last_read, probe_reset_pivot]


def main():
    parser = argparse.ArgumentParser(description="Write the probe cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for index, build in enumerate(CASES):
        case = Case(build.__name__, FIRST_SEED + index)
        build(case)
        case.write(args.out, "model/gen_probe_cases.py")
        print(f"{case.name:20} {case.beat_count:9} beats {case.cycles:9} cycles")


if __name__ == "__main__":
    main()
