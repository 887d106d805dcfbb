#!/usr/bin/env python3
# ============================================================================
# test_model.py : hand-computed checks of the reference model
# ============================================================================

import sys
import traceback

import rcb_model
from rcb_model import (
    ADDRESS_CTRL, ADDRESS_EVENTS, ADDRESS_FRAME, ADDRESS_LEVELS,
    ADDRESS_START_PERIOD, CTRL_START, EVENT_FRAME_ERROR, QUARTER_TABLE,
    RcbModel, cordic_angle, derotate, differential_product, narrow_sum,
    phasor, saturate, weight,
)

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_differential_product():
    assert differential_product((3, -2), (5, 7)) == (1, -31)
    assert differential_product((-128, -128), (-128, -128)) == (32768, 0)


def test_narrowing():
    assert narrow_sum(-256) == 0
    assert narrow_sum(-257) == -1
    assert narrow_sum(-14045184) == -27432
    assert narrow_sum(14155776) == 27648


def test_weight():
    assert weight(1) == 1024
    assert weight(4) == 512
    assert weight(255) == 64


def test_cordic():
    assert rcb_model.CORDIC_ANGLES == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]
    assert cordic_angle(1, 0) == 63743
    assert cordic_angle(0, 1) == 18177
    assert cordic_angle(-1, 0) == 30975
    assert cordic_angle(1, 1) == 7879


def test_quarter_table():
    assert QUARTER_TABLE[0] == 0
    assert QUARTER_TABLE[128] == 361
    assert QUARTER_TABLE[256] == 511


def test_derotation():
    assert phasor(16384) == (0, 511)
    assert derotate((100, -50), 0, 511) == (-50, -100)


def test_saturation():
    assert saturate(32767 + 5, 16) == 32767
    assert saturate(-32768 - 1, 16) == -32768


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

def test_framing_cause():
    model = RcbModel()
    model.write(ADDRESS_LEVELS, 0x0001)
    model.write(ADDRESS_START_PERIOD, 1)
    model.write(ADDRESS_CTRL, CTRL_START)
    for k in range(4):
        model.accept_re(1, 1, k == 0, k == 3)
    model.accept_re(1, 1, True, False)
    model.accept_re(1, 1, False, False)
    model.accept_re(1, 1, False, True)
    assert model.read(ADDRESS_FRAME) == (3 << 16) | 4
    assert model.read(ADDRESS_EVENTS) & EVENT_FRAME_ERROR
    assert not model.busy


def main():
    failures = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failures += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print("FAIL %s line %d" % (test.__name__, line))
    print("%d of %d checks passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
