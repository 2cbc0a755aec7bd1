#!/usr/bin/env python3
import math
import sys

from pca_model import (CORDIC_ATAN, SINE_TABLE, Config, TrackingFilter, bin_crossbar, cordic, despread,
                       filter_update, lag_correlator, port_transform, rnd, sat, sine_cosine, start_phase)


def test_rnd_halves():
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == 0
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(64, 7) == 1
    assert rnd(-64, 7) == 0
    assert rnd(-65, 7) == -1
    assert rnd(-192, 7) == -1
    assert rnd(-7, 0) == -7


def test_sat_ends():
    assert sat(127, 8) == 127
    assert sat(128, 8) == 127
    assert sat(-128, 8) == -128
    assert sat(-129, 8) == -128
    assert sat(1 << 23, 24) == (1 << 23) - 1
    assert sat(-(1 << 23) - 5, 24) == -(1 << 23)
    assert sat(-40000, 16) == -32768


def test_despread_extremes():
    assert despread((-2048, -2048), (-128, -128)) == (4096, 0)
    assert despread((2047, -2048), (-128, -128)) == (1, 4095)
    assert despread((-2048, 2047), (127, -128)) == (-4079, -17)
    assert despread((1, 0), (64, 0)) == (1, 0)
    assert despread((-1, 0), (64, 0)) == (0, 0)


def test_port_transform_and_crossbar():
    lanes = [(100, 0), (0, 100), (-100, 0), (0, -100)]
    assert port_transform(lanes) == [(0, 0), (400, 0), (0, 0), (0, 0)]
    bins = [(16384, -16384), (1024, -1024), (-8, 8), (24, -24)]
    assert bin_crossbar(bins, (0, 1, 2, 3), 0) == [(127, -128), (64, -64), (0, 1), (2, -1)]
    assert bin_crossbar(bins, (3, 3, 1, 0), 7) == [(0, 0), (0, 0), (1, 0), (8, -8)]
    assert Config.decode(0x9393) == Config(4, (0, 1, 2, 3), 4, 4)


def test_lag_correlator():
    assert lag_correlator([(5, 5)]) == (0, 0)
    assert lag_correlator([(3, 4), (0, 5), (-4, 3)]) == (20 + 15, 15 + 20)
    assert lag_correlator([(127, 127)] * 408) == ((1 << 23) - 1, 0)
    assert lag_correlator([(-128, -128), (127, 127)] * 204) == (-(1 << 23), 0)


def test_cordic_small_inputs():
    # the floor shifts of y = -1 never reach zero, so (1, 0) settles at -1799
    assert cordic(1, 0) == (63737, 0)
    assert cordic(-1, 0) == (30969, 0)
    assert cordic(0, 1) == (18183, 0)
    assert cordic(0, 0) == (18183, 0)


def test_cordic_large_inputs():
    big = 1 << 22
    assert cordic(big, 0) == (0, 16384)
    assert cordic(0, big) == (16384, 16384)
    assert cordic(-big, 0) == (32768, 16384)
    assert cordic(big, big) == (8192, 23171)
    assert cordic(-(1 << 23), -(1 << 23)) == (40960, 46341)


def test_cordic_constants():
    assert CORDIC_ATAN == [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20 + 0.5) for i in range(16)]


def test_cordic_magnitude_scaling():
    assert cordic(256000, 0)[1] == 1000
    assert cordic(0, -256000)[1] == 1000
    assert cordic(3 * 256 * 100, 4 * 256 * 100)[1] == 500


def test_start_phase():
    assert start_phase(1) == 407
    assert start_phase(100) == 40700
    assert start_phase(0xffff) == 130665
    assert start_phase(0x8000) == 32768
    assert start_phase(0x4000) == 114688
    assert start_phase(0xc000) == 16384


def test_sine_cosine():
    assert (SINE_TABLE[0], SINE_TABLE[128], SINE_TABLE[256]) == (0, 361, 511)
    assert sine_cosine(0) == (0, 511)
    assert sine_cosine(63) == (0, 511)
    assert sine_cosine(64) == (3, 511)
    assert sine_cosine(1 << 15) == (511, 0)
    assert sine_cosine(1 << 16) == (0, -511)
    assert sine_cosine(3 << 15) == (-511, 0)
    assert sine_cosine((1 << 17) - 1) == (0, 511)


def test_filter_update():
    assert filter_update(1000, 10, 0, True) == 2560
    assert filter_update(1000, 10, 7, True) == 1012
    assert filter_update(0, 0, 7, True) == 0
    assert filter_update(-64, 0, 7, True) == -63
    assert filter_update(64, 0, 7, True) == 64
    assert filter_update(1000, 10, 7, False) == 2560
    assert filter_update((1 << 31) - 256, -(1 << 23), 1, True) == -128


def test_tracking_clear_and_mark():
    tracking = TrackingFilter()
    assert tracking.update(3, 0, (10, 0), (0, 0), 7, False) == ((2560, 0), (0, 0))
    assert tracking.update(3, 0, (0, 0), (0, 0), 7, False) == ((2540, 0), (0, 0))
    assert tracking.update(3, 0, (0, 0), (0, 0), 7, True) == ((0, 0), (0, 0))
    assert tracking.update(3, 0, (0, 0), (0, 0), 7, False) == ((2520, 0), (0, 0))
    tracking.clear()
    assert tracking.update(3, 0, (1, 0), (0, 0), 7, False) == ((256, 0), (0, 0))


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {name} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
