#!/usr/bin/env python3
"""Power pattern cases of the testbench"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402


def case_blank():
    """The workload's configuration and frame size with no feature: every pixel of the bitmap is 0"""
    rng = np.random.default_rng(101)
    rows = 24
    bitmap = np.zeros((rows, gen_cases.WIDTH), dtype=np.uint8)
    bias = rng.integers(-8, 9, 32)
    bias[bias == 0] = 3
    registers = gen_cases.config_from_fields(bias, 3, -2).registers
    stream = gen_cases.Stream()
    stream.write(0, registers[:5], 0x0001)
    stream.frame(bitmap)
    return stream, {}


# The case generator writes these like its own, into tests/cases
POWER_CASES = {"workload_blank": case_blank}


def main(names):
    gen_cases.CASE_BUILDERS.update(POWER_CASES)
    total = 0
    for name in names or POWER_CASES:
        if name not in POWER_CASES:
            sys.exit(f"gen_power_cases: no power case {name}")
        total += gen_cases.build(name)
    print(f"power cases written to {gen_cases.CASES}, about {total} cycles at full rate")


if __name__ == "__main__":
    main(sys.argv[1:])
