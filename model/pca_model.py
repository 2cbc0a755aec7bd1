#!/usr/bin/env python3
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

BEATS = 408
PORTS = 4
ZC_WORDS = 204
PHASE_TURN = 1 << 17

CTRL = 0x0004
CONFIG = 0x0008
TRACK_CLEAR = 0x0018
CONFIG_RESET = 0x00009393

CORDIC_ATAN = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
               652, 326, 163, 81, 41, 20, 10, 5]
CORDIC_GAIN_INVERSE = 39797

SINE_TABLE = [math.floor(511 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(257)]


# integer helpers
# python's >> on a negative int is already the arithmetic (floor) shift of the specification

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), f"{value} exceeds {width} bits"
    return value


# settings

@dataclass(frozen=True)
class Config:
    port_count: int
    bin_map: tuple
    est_shift: int
    filter_shift: int

    @classmethod
    def decode(cls, value):
        return cls(port_count=(value & 3) + 1,
                   bin_map=tuple((value >> (2 + 2 * port)) & 3 for port in range(PORTS)),
                   est_shift=(value >> 10) & 7,
                   filter_shift=(value >> 13) & 7)


# ingress and framing

@dataclass
class BranchSymbol:
    tuser: int
    config: Config
    beats: list = field(default_factory=list)
    frame_error: bool = False
    marked: bool = False

    @property
    def branch(self):
        return self.tuser & 0x3f


class Ingress:
    def __init__(self):
        self.open = None

    def accept(self, tuser, tlast, tdata, config):
        if self.open is None:
            self.open = BranchSymbol(tuser, config)
        symbol = self.open
        beat = len(symbol.beats)
        symbol.beats.append(tdata)
        if tuser != symbol.tuser:
            symbol.frame_error = True
        if not tlast and beat < BEATS - 1:
            return None
        if not (tlast and beat == BEATS - 1):
            symbol.frame_error = True
        self.open = None
        return symbol


def beat_samples(tdata):
    return [(wrap(tdata >> (24 * j), 12), wrap(tdata >> (24 * j + 12), 12)) for j in range(4)]


def zc_store(zc_words, beat):
    half = zc_words[beat >> 1] >> (64 * (beat & 1))
    return [(wrap(half >> (16 * j), 8), wrap(half >> (16 * j + 8), 8)) for j in range(4)]


# pass 1

def despread(sample, sequence):
    x_i, x_q = sample
    z_i, z_q = sequence
    p_i = fits(x_i * z_i + x_q * z_q, 21)
    p_q = fits(x_q * z_i - x_i * z_q, 21)
    return fits(rnd(p_i, 7), 14), fits(rnd(p_q, 7), 14)


def port_transform(lanes):
    (a_i, a_q), (b_i, b_q), (c_i, c_q), (d_i, d_q) = lanes
    bins = [
        (a_i + b_i + c_i + d_i, a_q + b_q + c_q + d_q),
        (a_i + b_q - c_i - d_q, a_q - b_i - c_q + d_i),
        (a_i - b_i + c_i - d_i, a_q - b_q + c_q - d_q),
        (a_i - b_q - c_i + d_q, a_q + b_i - c_q - d_i),
    ]
    return [(fits(i, 16), fits(q, 16)) for i, q in bins]


def bin_crossbar(bins, bin_map, est_shift):
    shift = 4 + est_shift
    return [tuple(sat(rnd(part, shift), 8) for part in bins[bin_map[port]]) for port in range(PORTS)]


def lag_correlator(estimates):
    lag = (0, 0)
    for k in range(1, len(estimates)):
        (e_i, e_q), (d_i, d_q) = estimates[k], estimates[k - 1]
        q_i = fits(e_i * d_i + e_q * d_q, 17)
        q_q = fits(e_q * d_i - e_i * d_q, 17)
        if k == 1:
            lag = (q_i, q_q)
        else:
            lag = (sat(lag[0] + q_i, 24), sat(lag[1] + q_q, 24))
    return lag


def pass_one(zc_words, symbol):
    estimates = [[] for _ in range(PORTS)]
    for beat, tdata in enumerate(symbol.beats):
        lanes = [despread(x, z) for x, z in zip(beat_samples(tdata), zc_store(zc_words, beat))]
        ports = bin_crossbar(port_transform(lanes), symbol.config.bin_map, symbol.config.est_shift)
        for port, estimate in enumerate(ports):
            estimates[port].append(estimate)
    return estimates, [lag_correlator(port_estimates) for port_estimates in estimates]


# cordic

def cordic(x0, y0):
    fits(x0, 24)
    fits(y0, 24)
    if x0 < 0:
        x, y, z = -x0, -y0, 1 << 19
    else:
        x, y, z = x0, y0, 0
    for i, step in enumerate(CORDIC_ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        fits(x, 26)
        fits(y, 26)
        z = wrap(z, 20)
    angle = ((z + 8) >> 4) % (1 << 16)
    magnitude = (x * CORDIC_GAIN_INVERSE + (1 << 23)) >> 24
    return angle, magnitude


# pass 2

def start_phase(theta):
    return 407 * wrap(theta, 16) % PHASE_TURN


def sine_cosine(phase):
    index = ((phase + 64) >> 7) % 1024
    quadrant, r = divmod(index, 256)
    low, high = SINE_TABLE[r], SINE_TABLE[256 - r]
    return [(low, high), (high, -low), (-low, -high), (-high, low)][quadrant]


def derotator(estimates, theta):
    phase = start_phase(theta)
    step = -2 * wrap(theta, 16)
    intercept = (0, 0)
    for k, (e_i, e_q) in enumerate(estimates):
        sine, cosine = sine_cosine(phase)
        r_i = fits(rnd(e_i * cosine - e_q * sine, 9), 10)
        r_q = fits(rnd(e_i * sine + e_q * cosine, 9), 10)
        if k == 0:
            intercept = (r_i, r_q)
        else:
            intercept = (sat(intercept[0] + r_i, 16), sat(intercept[1] + r_q, 16))
        phase = (phase + step) % PHASE_TURN
    return intercept


def pass_two(estimates, lags):
    slopes = [cordic(*lag)[0] for lag in lags]
    return [derotator(port_estimates, theta) for port_estimates, theta in zip(estimates, slopes)]


# tracking filter

def filter_update(average, new_sum, shift, seeded):
    if not seeded:
        return new_sum * 256
    return fits(average + rnd(fits(new_sum * 256 - average, 33), shift), 32)


class TrackingFilter:
    def __init__(self):
        self.entries = {}
        self.seeded = set()

    def clear(self):
        self.seeded.clear()

    def update(self, branch, port, lag, intercept, shift, marked):
        key = (branch, port)
        seeded = key in self.seeded and not marked
        old = self.entries.get(key, (0, 0, 0, 0))
        new = tuple(filter_update(average, new_sum, shift, seeded)
                    for average, new_sum in zip(old, lag + intercept))
        if not marked:
            self.entries[key] = new
            self.seeded.add(key)
        return new[:2], new[2:]


# results

def format_result(delay, phase, magnitude, port, tuser):
    assert 0 <= magnitude < 1 << 16
    return delay | phase << 16 | magnitude << 32 | port << 48 | tuser << 50


def branch_results(zc_words, symbol, tracking):
    estimates, lags = pass_one(zc_words, symbol)
    intercepts = pass_two(estimates, lags)
    config = symbol.config
    results = []

    # inactive ports leave their tracking entries and seeded flags as they were
    for port in range(config.port_count):
        lag_average, intercept_average = tracking.update(
            symbol.branch, port, lags[port], intercepts[port], config.filter_shift, symbol.marked)
        delay, _ = cordic(lag_average[0] >> 8, lag_average[1] >> 8)
        phase, magnitude = cordic(fits(intercept_average[0], 24), fits(intercept_average[1], 24))
        tdata = format_result(delay, phase, magnitude, port, symbol.tuser)
        results.append((tdata, int(port == config.port_count - 1)))
    return results


# top

def run_case(zc_words, stream_lines):
    assert len(zc_words) == ZC_WORDS
    config = Config.decode(CONFIG_RESET)
    ingress = Ingress()
    tracking = TrackingFilter()
    results = []
    closed = []

    # a branch-symbol updates its tracking entries only when the next beat arrives, so a
    # TRACK_CLEAR written right after its last beat still finds it in pass 2 and marks it
    def update_closed():
        for symbol in closed:
            if not symbol.frame_error:
                results.extend(branch_results(zc_words, symbol, tracking))
        closed.clear()

    for line in stream_lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue

        if fields[0] == "C":
            address, data = int(fields[1], 16), int(fields[2], 16)
            if address == CONFIG:
                config = Config.decode(data)
            elif address == TRACK_CLEAR:
                if data & 1:
                    if ingress.open is not None:
                        raise ValueError("TRACK_CLEAR inside a branch-symbol is not modelled")
                    for symbol in closed:
                        symbol.marked = True
                    tracking.clear()
            elif address != CTRL:
                raise ValueError(f"register write to {address:#06x} is not modelled")
            continue

        if fields[0] != "B":
            raise ValueError(f"unknown stream line: {line.strip()}")
        update_closed()
        symbol = ingress.accept(int(fields[1], 16), fields[2] == "1", int(fields[3], 16), config)
        if symbol is not None:
            closed.append(symbol)

    if ingress.open is not None:
        raise ValueError("stream ends inside a branch-symbol")
    update_closed()
    return results


# case files

def read_lines(path):
    return [line for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def read_case(folder):
    folder = Path(folder)
    zc_words = [int(line, 16) for line in read_lines(folder / "zc.hex")]
    return zc_words, read_lines(folder / "stream.txt")


def main(folders):
    if not folders:
        print("usage: pca_model.py CASE_FOLDER...")
        return 2
    failed = 0
    for folder in folders:
        results = run_case(*read_case(folder))
        lines = [f"{tdata:016x} {tlast}" for tdata, tlast in results]
        expected_path = Path(folder) / "expected.txt"
        if expected_path.exists():
            match = lines == read_lines(expected_path)
            failed += not match
            print(f"{folder}: {len(lines)} results, {'match' if match else 'MISMATCH'} with expected.txt")
        else:
            print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
