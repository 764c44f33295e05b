#!/usr/bin/env python3
# ==============================================================================
# fanbeam_model.py: bit-accurate reference model of fanbeam
# ==============================================================================
"""Bit-accurate model of the fanbeam arithmetic and record order.

Functions follow the steps of the specification, section 3. run() takes the
register writes, the tile geometries and the raw detector rows, and returns
the window requests, the records and the per-view windows.

    fanbeam_model.py --selftest [--corrupt log:K | seed:T]
"""

import argparse
import math
import sys
from dataclasses import dataclass

CHANNELS      = 512
TILE_PIXELS_I = 64
TILE_LINES    = 32
WINDOW_WORDS  = 128
FILTER_TAPS   = 16
SEGMENTS      = 32
HALF_TAPS     = FILTER_TAPS - 1
U_LOW         = 1 << 23
U_HIGH        = 1 << 24
CORNERS       = ((0, 0), (63, 0), (0, 31), (63, 31))


# ==============================================================================
# Integer helpers
# ==============================================================================

def wrap(value, bits):
    """Wrap to a two's complement field of the given width."""
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def s32(value):
    return wrap(value, 32)


def wrap24(value):
    return wrap(value, 24)


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat16(value):
    return clamp(value, -32768, 32767)


# ==============================================================================
# Tables
# ==============================================================================

def build_log_table():
    return [math.floor(65536 * math.log2(1 + k / 64) + 0.5) for k in range(65)]


def build_seed_table():
    table = []
    for t in range(512):
        divisor = (1 << 23) + (t << 14) + (1 << 13)
        table.append(((1 << 35) + divisor) // (2 * divisor))
    return table


LOG_TABLE = build_log_table()
SEED_TABLE = build_seed_table()


# ==============================================================================
# Registers
# ==============================================================================

REG_NUM_VIEWS     = 0x0010
REG_SRC_DIST      = 0x0014
REG_DET_CENTER    = 0x0018
REG_DET_SCALE     = 0x001C
REG_COS0          = 0x0020
REG_SIN0          = 0x0024
REG_COS_STEP      = 0x0028
REG_SIN_STEP      = 0x002C
REG_NEXT_ORIGIN_X = 0x0040
REG_FILTER        = 0x0080
REG_HARDEN        = 0x0100
REG_CHANNEL       = 0x1000


@dataclass
class Config:
    """Run configuration as the core sees it after the register writes."""
    num_views: int
    src_dist: int
    det_center: int
    det_scale: int
    cos0: int
    sin0: int
    cos_step: int
    sin_step: int
    filter: list
    harden: list
    channels: list


@dataclass
class Tile:
    """Committed geometry of one tile, signed 24-bit length units."""
    origin_x: int
    origin_y: int
    step_i_x: int
    step_i_y: int
    step_j_x: int
    step_j_y: int

    def words(self):
        return [self.origin_x, self.origin_y, self.step_i_x,
                self.step_i_y, self.step_j_x, self.step_j_y]


def register_writes(config):
    """Bus writes (byte address, 32-bit data) that program a configuration."""
    def field24(value):
        return wrap24(value) & 0xFFFFFFFF

    writes = [
        (REG_NUM_VIEWS,  config.num_views & 0x3FF),
        (REG_SRC_DIST,   config.src_dist & 0xFFFFFF),
        (REG_DET_CENTER, config.det_center & 0xFFFF),
        (REG_DET_SCALE,  field24(config.det_scale)),
        (REG_COS0,       field24(config.cos0)),
        (REG_SIN0,       field24(config.sin0)),
        (REG_COS_STEP,   field24(config.cos_step)),
        (REG_SIN_STEP,   field24(config.sin_step)),
    ]
    for k, coefficient in enumerate(config.filter):
        writes.append((REG_FILTER + 4 * k, coefficient & 0xFFFF))
    for s, (base, slope) in enumerate(config.harden):
        writes.append((REG_HARDEN + 4 * s, (slope & 0xFFFF) << 16 | base))
    for c, (offset, gain, weight) in enumerate(config.channels):
        writes.append((REG_CHANNEL + 8 * c, gain << 16 | offset))
        writes.append((REG_CHANNEL + 8 * c + 4, weight))
    return writes


def decode_registers(writes):
    """Configuration from a list of register writes, last write wins."""
    registers = {}
    for address, data in writes:
        registers[address] = data & 0xFFFFFFFF

    def read(address, bits, signed=False):
        value = registers.get(address, 0) & ((1 << bits) - 1)
        return wrap(value, bits) if signed else value

    harden = []
    for s in range(SEGMENTS):
        word = registers.get(REG_HARDEN + 4 * s, 0)
        harden.append((word & 0xFFFF, wrap(word >> 16, 16)))
    channels = []
    for c in range(CHANNELS):
        low = registers.get(REG_CHANNEL + 8 * c, 0)
        high = registers.get(REG_CHANNEL + 8 * c + 4, 0)
        channels.append((low & 0xFFFF, low >> 16, high & 0xFFFF))

    return Config(
        num_views=max(read(REG_NUM_VIEWS, 10), 1),
        src_dist=read(REG_SRC_DIST, 24),
        det_center=read(REG_DET_CENTER, 16),
        det_scale=read(REG_DET_SCALE, 24, True),
        cos0=read(REG_COS0, 24, True),
        sin0=read(REG_SIN0, 24, True),
        cos_step=read(REG_COS_STEP, 24, True),
        sin_step=read(REG_SIN_STEP, 24, True),
        filter=[read(REG_FILTER + 4 * k, 16, True) for k in range(FILTER_TAPS)],
        harden=harden,
        channels=channels)


# ==============================================================================
# Linearizer
# ==============================================================================

def dark_offset(sample, offset):
    return max(sample - offset, 1)


def apply_gain(d, gain):
    x = (d * gain) & 0xFFFFFFFF
    return 1 if x == 0 else x


def log_attenuation(x):
    """Attenuation in base-2 units, Q5.16."""
    e = x.bit_length() - 1
    f = (x << (31 - e)) & 0x7FFFFFFF
    k = f >> 25
    r = (f >> 15) & 0x3FF
    l = LOG_TABLE[k] + (((LOG_TABLE[k + 1] - LOG_TABLE[k]) * r) >> 10)
    return clamp(30 * 65536 - (e * 65536 + l), 0, 30 * 65536)


def beam_hardening(a, harden):
    base, slope = harden[a >> 16]
    frac = a & 0xFFFF
    return clamp(base + ((slope * frac) >> 16), 0, 65535)


def cosine_weight(b, weight):
    return (b * weight) >> 17


def linearize(sample, offset, gain, weight, harden):
    d = dark_offset(sample, offset)
    x = apply_gain(d, gain)
    a = log_attenuation(x)
    b = beam_hardening(a, harden)
    return cosine_weight(b, weight)


def linearize_row(row, config):
    return [linearize(row[c], *config.channels[c], config.harden)
            for c in range(CHANNELS)]


# ==============================================================================
# Ramp filter
# ==============================================================================

def ramp_filter(samples, coefficients):
    """Filtered row y[0..511], zero beyond channels 0 and 511."""
    padded = [0] * HALF_TAPS + list(samples) + [0] * HALF_TAPS
    h0 = coefficients[0]
    outer = list(enumerate(coefficients))[1:]
    filtered = []
    for n in range(CHANNELS):
        center = n + HALF_TAPS
        acc = h0 * padded[center]
        for k, h in outer:
            acc += h * (padded[center - k] + padded[center + k])
        filtered.append(sat16(acc >> 15))
    return filtered


def window_words(filtered, w0, words):
    """Window words as (sample, slope) pairs for channels w0 to w0 + words - 1."""
    return [(filtered[n], sat16(filtered[n + 1] - filtered[n]))
            for n in range(w0, w0 + words)]


def pack_word(sample, slope):
    return (sample & 0xFFFF) << 16 | (slope & 0xFFFF)


# ==============================================================================
# View direction and pixel coefficients
# ==============================================================================

def view_directions(config):
    """(cv, sv) of views 0 to NUM_VIEWS - 1, Q1.22."""
    cv, sv = config.cos0, config.sin0
    directions = []
    for _ in range(config.num_views):
        directions.append((cv, sv))
        cv, sv = (wrap24((cv * config.cos_step - sv * config.sin_step + (1 << 21)) >> 22),
                  wrap24((sv * config.cos_step + cv * config.sin_step + (1 << 21)) >> 22))
    return directions


@dataclass
class Coefficients:
    u0: int
    dui: int
    duj: int
    n0: int
    dni: int
    dnj: int

    def pixel(self, i, j):
        """(U, N) of pixel (i, j)."""
        return (s32(self.u0 + i * self.dui + j * self.duj),
                s32(self.n0 + i * self.dni + j * self.dnj))


def pixel_coefficients(tile, cv, sv, config):
    def ru(x, y):
        return (x * cv + y * sv) >> 22

    def rv(x, y):
        return (y * cv - x * sv) >> 22

    center, scale = config.det_center, config.det_scale
    u0 = s32(config.src_dist - ru(tile.origin_x, tile.origin_y))
    dui = s32(-ru(tile.step_i_x, tile.step_i_y))
    duj = s32(-ru(tile.step_j_x, tile.step_j_y))
    v0 = rv(tile.origin_x, tile.origin_y)
    dvi = rv(tile.step_i_x, tile.step_i_y)
    dvj = rv(tile.step_j_x, tile.step_j_y)
    return Coefficients(
        u0=u0, dui=dui, duj=duj,
        n0=s32((u0 * center + v0 * scale) >> 16),
        dni=s32((dui * center + dvi * scale) >> 16),
        dnj=s32((duj * center + dvj * scale) >> 16))


# ==============================================================================
# Window
# ==============================================================================

@dataclass
class Window:
    w0: int
    words: int
    clipped: bool
    first: int = 0
    count: int = 0

    @property
    def empty(self):
        return self.words == 0


def corner_coordinate(u, n):
    """Exact Q9.8 coordinate of a corner, None if its U is out of range."""
    if not U_LOW <= u < U_HIGH:
        return None
    if n < 0:
        return -512
    return min((n << 17) // u, 1 << 17)


def view_window(coefficients):
    used = []
    for i, j in CORNERS:
        coordinate = corner_coordinate(*coefficients.pixel(i, j))
        if coordinate is not None:
            used.append(coordinate)
    if not used:
        return Window(w0=0, words=0, clipped=False)

    w0 = max((min(used) >> 8) - 1, 0)
    w1 = min((max(used) >> 8) + 1, 510)

    clipped = w1 - w0 > WINDOW_WORDS - 1
    if clipped:
        w1 = w0 + WINDOW_WORDS - 1

    if w0 > w1:
        return Window(w0=w0, words=0, clipped=clipped)

    first = max(w0 - 15, 0)
    last = min(w1 + 16, CHANNELS - 1)
    return Window(w0=w0, words=w1 - w0 + 1, clipped=clipped,
                  first=first, count=last - first + 1)


# ==============================================================================
# Lane arithmetic
# ==============================================================================

def reciprocal(u):
    """Y, about 2^47 / U, from the seed table and one Newton step."""
    seed = SEED_TABLE[(u >> 14) & 0x1FF]
    error = (1 << 35) - u * seed
    return (seed * (error >> 11)) >> 10


def pixel_contribution(u, n, w0, words):
    """Contribution q of one pixel, 0 unless the pixel is valid."""
    if not (U_LOW <= u < U_HIGH and 0 <= n < U_HIGH):
        return 0
    y = reciprocal(u)
    c = (n * y) >> 30
    if c >= 1 << 17:
        return 0
    m = (c >> 8) - w0
    if not 0 <= m < len(words):
        return 0
    weight = (y * y) >> 32
    sample, slope = words[m]
    value = sample + ((slope * (c & 0xFF)) >> 8)
    return (value * weight) >> 14


# ==============================================================================
# Image banks
# ==============================================================================

def bank_address(i, j):
    """(bank, word) of pixel (i, j)."""
    return i % 4, 16 * j + (i >> 2)


def accumulate(sums, coefficients, w0, words, first_view):
    """Add one view into the line sums sums[j][i], s32."""
    for j in range(TILE_LINES):
        line = sums[j]
        for i in range(TILE_PIXELS_I):
            u, n = coefficients.pixel(i, j)
            q = pixel_contribution(u, n, w0, words)
            line[i] = s32(q) if first_view else s32(line[i] + q)


# ==============================================================================
# Edge fitter
# ==============================================================================

@dataclass
class LineFit:
    inner: int
    outer: int
    peak: int

    @property
    def inner_found(self):
        return self.inner is not None

    @property
    def outer_found(self):
        return self.outer is not None


def fit_line(a):
    """Half-maximum crossings of one radial line, Q6.10 pixel positions."""
    maximum = max(a)
    peak = clamp(maximum >> 12, 0, 65535)
    if maximum <= 0:
        return LineFit(None, None, peak)
    threshold = maximum >> 1

    inner = None
    for i in range(TILE_PIXELS_I - 1):
        if a[i] < threshold <= a[i + 1]:
            inner = 1024 * i + (1024 * (threshold - a[i])) // (a[i + 1] - a[i])
            break

    outer = None
    for i in reversed(range(TILE_PIXELS_I - 1)):
        if a[i] >= threshold > a[i + 1]:
            outer = 1024 * i + (1024 * (a[i] - threshold)) // (a[i] - a[i + 1])
            break

    return LineFit(inner, outer, peak)


def make_record(tile_number, line, fit):
    radius = fit.outer if fit.outer_found else 0
    both = fit.inner_found and fit.outer_found
    thickness = (fit.outer - fit.inner) & 0xFFFF if both else 0
    return ((tile_number & 0xFF) << 56 | line << 51
            | int(fit.outer_found) << 50 | int(fit.inner_found) << 49
            | radius << 32 | thickness << 16 | fit.peak)


# ==============================================================================
# Run
# ==============================================================================

@dataclass
class RunResult:
    requests: list
    records: list
    windows: list
    sums: list
    fits: list
    filtered: list


def request_word(view, window):
    return view << 17 | window.first << 8 | window.count


def run(writes, tiles, rows):
    """Model a run: tiles in order, views 0 to NUM_VIEWS - 1 of each."""
    config = decode_registers(writes)
    directions = view_directions(config)
    filtered = [ramp_filter(linearize_row(rows[v], config), config.filter)
                for v in range(config.num_views)]

    requests, records, windows, all_sums, fits = [], [], [], [], []
    for number, tile in enumerate(tiles):
        sums = [[0] * TILE_PIXELS_I for _ in range(TILE_LINES)]
        tile_windows = []
        for view, (cv, sv) in enumerate(directions):
            coefficients = pixel_coefficients(tile, cv, sv, config)
            window = view_window(coefficients)
            tile_windows.append(window)
            if not window.empty:
                requests.append(request_word(view, window))
            words = window_words(filtered[view], window.w0, window.words)
            accumulate(sums, coefficients, window.w0, words, view == 0)

        tile_fits = [fit_line(sums[j]) for j in range(TILE_LINES)]
        records.extend(make_record(number % 256, j, fit)
                       for j, fit in enumerate(tile_fits))
        windows.append(tile_windows)
        all_sums.append(sums)
        fits.append(tile_fits)
    return RunResult(requests, records, windows, all_sums, fits, filtered)


# ==============================================================================
# Self-check
# ==============================================================================

class SelfTest:
    def __init__(self):
        self.failures = 0
        self.note = ""

    def check(self, name, condition, detail=""):
        if not condition:
            self.failures += 1
            print(f"FAIL {name} {detail}".rstrip())

    def passed(self, note):
        self.note = note


def test_log(test):
    for k in range(65):
        expected = math.floor(65536 * (6 - math.log2(1 + k / 64)) + 0.5)
        x = (64 + k) << 18
        test.check("log table point", log_attenuation(x) == expected,
                   f"k={k} a={log_attenuation(x)} expected={expected}")
    test.check("log open beam", log_attenuation(1 << 30) == 0)
    test.check("log one stop", log_attenuation(1 << 29) == 65536)
    test.check("log floor", log_attenuation(1) == 30 * 65536)
    test.check("log above open", log_attenuation(0xFFFFFFFF) == 0)

    worst = 0.0
    for x in range(1 << 20, 1 << 30, 4093):
        exact = 65536 * (30 - math.log2(x))
        worst = max(worst, abs(log_attenuation(x) - exact))
    test.check("log interpolation error", worst < 6, f"worst={worst:.2f}")
    test.passed(f"log table and interpolation, worst error {worst:.2f} LSB")


def test_linearizer(test):
    harden = [(4096 * s, 4096) for s in range(16)] + [(65535, 0)] * 16
    test.check("harden identity", beam_hardening(3 * 65536 + 32768, harden) == 3 * 4096 + 2048)
    test.check("harden clamp", beam_hardening(20 * 65536, [(65535, 32767)] * 32) == 65535)
    test.check("harden negative", beam_hardening(12345, [(0, -32768)] * 32) == 0)
    test.check("dark floor", dark_offset(900, 1000) == 1)
    test.check("gain zero", apply_gain(5, 0) == 1)
    p = linearize(1000 + 16384, 1000, 1 << 16, 65535, harden)
    test.check("linearize open beam", p == 0, f"p={p}")
    p = linearize(1000 + 4096, 1000, 1 << 16, 65535, harden)
    test.check("linearize two stops", p == (8192 * 65535) >> 17, f"p={p}")
    test.passed("linearizer steps")


def test_reciprocal(test):
    worst = 0.0
    for u in list(range(U_LOW, U_HIGH, 61)) + [U_HIGH - 1]:
        y = reciprocal(u)
        product = y * u
        test.check("reciprocal below", product <= 1 << 47, f"U={u}")
        test.check("reciprocal range", U_LOW - 16 <= y < U_HIGH, f"U={u} Y={y}")
        relative = ((1 << 47) - product) / (1 << 47)
        worst = max(worst, relative)
    test.check("reciprocal error", worst < 2.0 ** -17, f"worst={worst:.3e}")

    for t, seed in enumerate(SEED_TABLE):
        divisor = (1 << 23) + (t << 14) + (1 << 13)
        test.check("seed rounding", -divisor <= 2 * seed * divisor - (1 << 35) < divisor, f"t={t}")
    test.check("seed ends", (SEED_TABLE[0], SEED_TABLE[511]) == (2046, 1025))

    state = 12345
    for _ in range(20000):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        u = U_LOW + state % U_LOW
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        n = state % u
        c = (n * reciprocal(u)) >> 30
        exact = (n << 17) // u
        test.check("coordinate error", exact - 1 <= c <= exact, f"U={u} N={n}")
    test.passed(f"seed and Newton step, worst relative error 2^{math.log2(worst):.2f}")


def test_filter(test):
    coefficients = [3000, -1200, 0, -150, 0, -50, 0, -25, 0, -15, 0, -10, 0, -7, 0, -5]
    delta = [0] * CHANNELS
    delta[200] = 1 << 15
    y = ramp_filter(delta, coefficients)
    test.check("filter delta centre", y[200] == coefficients[0])
    for k in range(1, FILTER_TAPS):
        test.check("filter delta taps", y[200 - k] == y[200 + k] == coefficients[k], f"k={k}")
    test.check("filter support", y[200 - 16] == 0 and y[200 + 16] == 0)

    edge = [0] * CHANNELS
    edge[0] = 1 << 15
    y = ramp_filter(edge, coefficients)
    test.check("filter zero padding", y[:FILTER_TAPS] == coefficients)

    flat = [20000] * CHANNELS
    y = ramp_filter(flat, [32767] + [0] * 15)
    test.check("filter saturation", y[5] == 19999)
    y = ramp_filter(flat, [32767] * 16)
    test.check("filter saturation", y[255] == 32767)

    words = window_words([0, 30000, -30000, 5], 0, 3)
    test.check("window slope saturation", words == [(0, 30000), (30000, -32768), (-30000, 30005)])
    test.check("window word packing", pack_word(-2, 1) == 0xFFFE0001)
    test.passed("ramp filter and window words")


def test_geometry(test):
    config = Config(num_views=64, src_dist=12_000_000, det_center=32704, det_scale=163520,
                    cos0=1 << 22, sin0=0,
                    cos_step=round(math.cos(2 * math.pi / 64) * (1 << 22)),
                    sin_step=round(math.sin(2 * math.pi / 64) * (1 << 22)),
                    filter=[0] * 16, harden=[(0, 0)] * 32, channels=[(0, 0, 0)] * 512)
    directions = view_directions(config)
    cv, sv = directions[16]
    test.check("rotation quarter turn", abs(cv) < 64 and abs(sv - (1 << 22)) < 64, f"cv={cv} sv={sv}")
    worst = max(abs(math.hypot(c, s) / (1 << 22) - 1) for c, s in directions)
    test.check("rotation norm", worst < 1e-5, f"worst={worst:.2e}")

    tile = Tile(-1_000_000, 0, 10000, 0, 0, 10000)
    coefficients = pixel_coefficients(tile, 1 << 22, 0, config)
    test.check("coefficients U", (coefficients.u0, coefficients.dui, coefficients.duj) == (13_000_000, -10000, 0))
    u, n = coefficients.pixel(0, 0)
    test.check("centre ray", (n, (n << 17) // u) == (6487304, 65407), f"N={n} U={u}")
    window = view_window(coefficients)
    test.check("window margin", window.w0 == 254, f"w0={window.w0}")
    test.check("request", (window.first, window.first + window.count - 1) == (window.w0 - 15, window.w0 + window.words + 15))

    outside = pixel_coefficients(Tile(0, 3_000_000, 10000, 0, 0, 10000), 1 << 22, 0, config)
    test.check("window empty", view_window(outside).empty)
    below = pixel_coefficients(Tile(0, -3_000_000, 10000, 0, 0, 10000), 1 << 22, 0, config)
    window = view_window(below)
    test.check("window below channel 0", window.empty, f"w0={window.w0} words={window.words}")
    wide = pixel_coefficients(Tile(0, -800_000, 0, 25000, 10000, 0), 1 << 22, 0, config)
    window = view_window(wide)
    test.check("window clip", window.clipped and window.words == 128 and window.count == 159)
    far = pixel_coefficients(Tile(-6_000_000, 0, 10000, 0, 0, 10000), 1 << 22, 0, config)
    test.check("window no corner", view_window(far).empty)
    test.passed("rotation, coefficients and windows")


def test_lane(test):
    words = [(1000, 100)] * 4
    u = 12_000_000
    n = u // 256
    test.check("lane range U", pixel_contribution(U_HIGH, n, 0, words) == 0)
    test.check("lane range N", pixel_contribution(u, -1, 0, words) == 0)
    test.check("lane window", pixel_contribution(u, n, 3, words) == 0)
    test.check("lane empty", pixel_contribution(u, n, 0, []) == 0)
    y = reciprocal(U_LOW)
    q = pixel_contribution(U_LOW, 1 << 16, 0, words)
    test.check("lane value", q == (1000 + ((100 * ((((1 << 16) * y) >> 30) & 0xFF)) >> 8)) * ((y * y) >> 32) >> 14, f"q={q}")
    test.check("lane weight", (y * y) >> 32 == 65535, f"w={(y * y) >> 32}")
    test.passed("lane contribution")


def test_fitter(test):
    a = [0] * 10 + [400000] * 11 + [0] * 43
    fit = fit_line(a)
    test.check("fit inner", fit.inner == 9 * 1024 + 512, f"inner={fit.inner}")
    test.check("fit outer", fit.outer == 20 * 1024 + 512, f"outer={fit.outer}")
    test.check("fit peak", fit.peak == 400000 >> 12)
    record = make_record(300 % 256, 5, fit)
    test.check("record", record == (44 << 56 | 5 << 51 | 3 << 49 | 20992 << 32 | 11264 << 16 | 97), f"{record:016x}")
    fit = fit_line([-5] * 64)
    test.check("fit none", not fit.inner_found and not fit.outer_found and fit.peak == 0)
    test.check("fit none record", make_record(1, 31, fit) == (1 << 56 | 31 << 51))
    ramp = list(range(64))
    fit = fit_line(ramp)
    test.check("fit inner only", fit.inner == 31 * 1024 and not fit.outer_found, f"{fit}")
    test.check("bank wrap", s32((1 << 31) - 1 + 1) == -(1 << 31))
    test.check("bank address", bank_address(63, 31) == (3, 511))
    test.passed("edge fitter and records")


def selftest(corrupt):
    if corrupt:
        table, index = corrupt.split(":")
        target = {"log": LOG_TABLE, "seed": SEED_TABLE}[table]
        target[int(index)] += 1
        print(f"corrupted {table}[{index}]")

    test = SelfTest()
    for step in (test_log, test_linearizer, test_reciprocal, test_filter,
                 test_geometry, test_lane, test_fitter):
        before = test.failures
        step(test)
        status = "ok  " if test.failures == before else "FAIL"
        print(f"{status} {test.note}")
    print(f"{test.failures} failures")
    return 1 if test.failures else 0


def main():
    parser = argparse.ArgumentParser(description="fanbeam reference model")
    parser.add_argument("--selftest", action="store_true", help="run the known-value checks")
    parser.add_argument("--corrupt", metavar="TABLE:INDEX",
                        help="add 1 to one entry of the log or seed table before the checks")
    args = parser.parse_args()
    if not args.selftest:
        parser.error("nothing to do: use --selftest")
    sys.exit(selftest(args.corrupt))


if __name__ == "__main__":
    main()
