#!/usr/bin/env python3
# =============================================================================
# teds_model.py : bit-exact reference model of teds_demod
# =============================================================================

import argparse
import math
import os
import sys

# -----------------------------------------------------------------------------
# Slot format
# -----------------------------------------------------------------------------

SYMBOLS        = 34
PILOT_SYMBOLS  = (0, 17, 33)
SUBCARRIERS    = (8, 16, 32, 48)
PILOT_COLUMNS  = 48
ANCHORS        = 3
BRANCHES       = 2

# Slots that each modulation uses, and its range shift G
USED_SLOTS = {
    0: (0, 3),
    1: (0, 1, 3, 4),
    2: (0, 1, 2, 3, 4, 5),
}
RANGE_SHIFT = {0: 1, 1: 0, 2: -1}

# Soft bit T(l) for l = 0 to 16
SOFT_BIT = (0, 30, 49, 58, 62, 63) + (64,) * 11

CHEST_WIDTH_DEFAULT = 10


def modulation(code):
    return 2 if code >= 2 else code


def data_cells(bw):
    return 31 * SUBCARRIERS[bw]


def region(t):
    if t <= 8:
        return 0
    if t <= 25:
        return 1
    return 2


def data_index(t, k, nsc):
    if t in PILOT_SYMBOLS:
        return None
    return (t - 1 if t < 17 else t - 2) * nsc + k


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def clamp(x, low, high):
    return min(max(x, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Pilots
# -----------------------------------------------------------------------------

def prbs9(count):
    reg = 0x1FF
    bits = []
    for _ in range(count):
        c = ((reg >> 8) ^ (reg >> 4)) & 1
        bits.append(c)
        reg = ((reg << 1) | c) & 0x1FF
    return bits


PRBS_BITS = prbs9(2 * PILOT_COLUMNS * ANCHORS)


def pilot(j, k):
    index = 2 * (PILOT_COLUMNS * j + k)
    p_i = -1 if PRBS_BITS[index] else 1
    p_q = -1 if PRBS_BITS[index + 1] else 1
    return p_i, p_q


# -----------------------------------------------------------------------------
# Datapath steps
# -----------------------------------------------------------------------------

def pilot_anchor(y, p, cw):
    q_i = y[0] * p[0] + y[1] * p[1]
    q_q = y[1] * p[0] - y[0] * p[1]
    return q_i << (cw - 10), q_q << (cw - 10)


def fraction(t):
    if t <= 16:
        return 0, 1, (256 * t + 8) // 17
    return 1, 2, 16 * (t - 17)


def interpolate(left, right, f):
    return tuple(l + (((r - l) * f) >> 8) for l, r in zip(left, right))


def combine(h0, y0, h1, y1, frac_bits):
    z_i = 0
    z_q = 0
    rho = 0
    for h, y in ((h0, y0), (h1, y1)):
        z_i += h[0] * y[0] + h[1] * y[1]
        z_q += h[0] * y[1] - h[1] * y[0]
        rho += h[0] * h[0] + h[1] * h[1]
    return z_i, z_q, rho >> frac_bits


def demap(z_i, z_q, rho_s, mod, scale, shift):
    mod = modulation(mod)
    llrs = [0] * 6
    for base, x in ((0, z_i), (3, z_q)):
        lambdas = [x]
        if mod == 1:
            lambdas.append(2 * rho_s - abs(x))
        elif mod == 2:
            lambdas.append(4 * rho_s - abs(x))
            lambdas.append(2 * rho_s - abs(abs(x) - 4 * rho_s))
        for index, value in enumerate(lambdas):
            llrs[base + index] = clamp((value * scale) >> shift, -31, 31)
    return llrs


def soft_bit(l):
    return SOFT_BIT[l] if l >= 0 else -SOFT_BIT[-l]


def symbol_level(b0, b1, b2, mod):
    if mod == 0:
        return b0
    if mod == 1:
        return (b0 * (128 - b1)) >> 6
    m = 256 - 2 * b1 + ((b1 * b2) >> 6)
    return (b0 * m) >> 6


def hard_bit(l):
    return 64 if l >= 0 else -64


# The symbol of the sums is the point that the LLR signs select, and the
# soft bits give only its weight.
def hard_symbol(llrs, mod):
    mod = modulation(mod)
    hard = [hard_bit(l) for l in llrs]
    x_i = symbol_level(hard[0], hard[1], hard[2], mod)
    x_q = symbol_level(hard[3], hard[4], hard[5], mod)
    weight = min(abs(soft_bit(llrs[i])) for i in USED_SLOTS[mod])
    return x_i, x_q, weight


def pilot_symbol(p):
    return 64 * p[0], 64 * p[1], 64


def residual_terms(h, y, symbol, frac_bits, g, cw, stats=None):
    x_i, x_q, weight = symbol
    u_i = h[0] * x_i - h[1] * x_q
    u_q = h[0] * x_q + h[1] * x_i
    raw = ((y[0] << frac_bits) - (u_i >> 6), (y[1] << frac_bits) - (u_q >> 6))
    r_i, r_q = (sat(value, cw + 2) for value in raw)
    if stats is not None and (r_i, r_q) != raw:
        stats["residual_saturations"] += 1
    v_i = x_i * r_i + x_q * r_q
    v_q = x_i * r_q - x_q * r_i
    shift = 12 + frac_bits - g
    half = 1 << (shift - 1)
    return (weight * v_i + half) >> shift, (weight * v_q + half) >> shift


def weight_term(symbol):
    x_i, x_q, weight = symbol
    return (weight * (x_i * x_i + x_q * x_q)) >> 14


def reciprocal(d):
    e = d.bit_length() - 1
    m8 = ((d << (15 - e)) >> 7) % 256
    return e, (65536 + ((256 + m8) >> 1)) // (256 + m8)


def update_anchor(anchor, sums, weight_sum, weight_floor, frac_bits, g, cw):
    if weight_sum < max(weight_floor, 1):
        return anchor
    e, r = reciprocal(weight_sum)
    s = e + 4 + g - frac_bits
    new = []
    for a, n in zip(anchor, sums):
        delta = (n * r) >> s if s >= 0 else (n * r) << -s
        new.append(sat(a + delta, cw))
    return tuple(new)


# -----------------------------------------------------------------------------
# Word packing
# -----------------------------------------------------------------------------

def pack_grid(y0, y1):
    word = 0
    for index, value in enumerate((y0[0], y0[1], y1[0], y1[1])):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_grid(word):
    v = [to_signed(word >> (8 * index), 8) for index in range(4)]
    return (v[0], v[1]), (v[2], v[3])


def pack_llr(llrs):
    return sum((l & 0x3F) << (6 * i) for i, l in enumerate(llrs))


def unpack_llr(word):
    return [to_signed(word >> (6 * i), 6) for i in range(6)]


def pack_apri(llrs):
    return sum((l & 0x1F) << (5 * i) for i, l in enumerate(llrs))


def unpack_apri(word):
    return [to_signed(word >> (5 * i), 5) for i in range(6)]


# -----------------------------------------------------------------------------
# Slot processing
# -----------------------------------------------------------------------------

class Demodulator:

    def __init__(self, bw, mod, scale, shift, weight_floor,
                 chest_width=CHEST_WIDTH_DEFAULT):
        if not 10 <= chest_width <= 14:
            raise ValueError("chest width must be 10 to 14")
        self.bw = bw
        self.mod = mod
        self.scale = scale
        self.shift = shift
        self.weight_floor = weight_floor
        self.cw = chest_width
        self.frac_bits = chest_width - 9
        self.g = RANGE_SHIFT[modulation(mod)]
        self.nsc = SUBCARRIERS[bw]
        self.grid = []
        self.apri = []
        self.passes_run = 0
        self.anchors = [[[(0, 0)] * BRANCHES for _ in range(ANCHORS)]
                        for _ in range(self.nsc)]
        self.stats = {"residual_saturations": 0, "sum_saturations": 0,
                      "anchors_kept": 0, "anchors_updated": 0, "anchor_saturations": 0}
        self.clear_sums()

    def clear_sums(self):
        self.sums = [[[[0, 0] for _ in range(BRANCHES)] for _ in range(ANCHORS)]
                     for _ in range(self.nsc)]
        self.weight_sums = [[0] * ANCHORS for _ in range(self.nsc)]

    def load(self, words):
        if len(words) != SYMBOLS * self.nsc:
            raise ValueError("grid has %d cells, expected %d"
                             % (len(words), SYMBOLS * self.nsc))
        self.grid = [unpack_grid(word) for word in words]
        for j, t in enumerate(PILOT_SYMBOLS):
            for k in range(self.nsc):
                p = pilot(j, k)
                for b, y in enumerate(self.grid[t * self.nsc + k]):
                    self.anchors[k][j][b] = pilot_anchor(y, p, self.cw)
        self.clear_sums()
        self.passes_run = 0

    def store_upload(self, words):
        if len(words) != data_cells(self.bw):
            raise ValueError("upload has %d words, expected %d"
                             % (len(words), data_cells(self.bw)))
        self.apri = [unpack_apri(word) for word in words]

    def channel(self, t, k):
        left, right, f = fraction(t)
        return tuple(interpolate(self.anchors[k][left][b], self.anchors[k][right][b], f)
                     for b in range(BRANCHES))

    def equalize(self, h, y):
        z_i, z_q, rho_s = combine(h[0], y[0], h[1], y[1], self.frac_bits)
        return demap(z_i, z_q, rho_s, self.mod, self.scale, self.shift)

    def accumulate(self, t, k, h, y, symbol):
        j = region(t)
        terms = []
        for b in range(BRANCHES):
            c = residual_terms(h[b], y[b], symbol, self.frac_bits, self.g, self.cw, self.stats)
            terms.append(c)
            sums = self.sums[k][j][b]
            for i in range(2):
                total = sums[i] + c[i]
                sums[i] = sat(total, 12)
                if sums[i] != total:
                    self.stats["sum_saturations"] += 1
        dw = weight_term(symbol)
        self.weight_sums[k][j] = min(self.weight_sums[k][j] + dw, 65535)
        return terms, dw

    def update(self):
        for k in range(self.nsc):
            for j in range(ANCHORS):
                weight_sum = self.weight_sums[k][j]
                kept = weight_sum < max(self.weight_floor, 1)
                self.stats["anchors_kept" if kept else "anchors_updated"] += BRANCHES
                for b in range(BRANCHES):
                    arguments = (self.anchors[k][j][b], self.sums[k][j][b], weight_sum,
                                 self.weight_floor, self.frac_bits, self.g)
                    new = update_anchor(*arguments, self.cw)
                    if new != update_anchor(*arguments, self.cw + 16):
                        self.stats["anchor_saturations"] += 1
                    self.anchors[k][j][b] = new
        self.clear_sums()

    def run_pass(self, trace=None):
        first = self.passes_run == 0
        if not first and not self.apri:
            raise ValueError("pass %d has no stored upload" % (self.passes_run + 1))
        llr_words = []
        for n, y in enumerate(self.grid):
            t, k = divmod(n, self.nsc)
            h = self.channel(t, k)
            d = data_index(t, k, self.nsc)

            # Pilot cells
            if d is None:
                llrs = None
                symbol = pilot_symbol(pilot(PILOT_SYMBOLS.index(t), k))

            # Data cells
            else:
                llrs = self.equalize(h, y)
                llr_words.append(pack_llr(llrs))
                if first:
                    source = [clamp(l, -16, 15) for l in llrs]
                else:
                    source = self.apri[d]
                symbol = hard_symbol(source, self.mod)

            terms, dw = self.accumulate(t, k, h, y, symbol)
            if trace:
                trace(self.passes_run + 1, n, t, k, d, h, y, llrs, symbol, terms, dw,
                      self.sums[k][region(t)], self.weight_sums[k][region(t)])

        self.update()
        self.passes_run += 1
        return llr_words


def run_slot(config, grid_words, uploads, chest_width=CHEST_WIDTH_DEFAULT,
             trace=None):
    demod = Demodulator(config["bw"], config["mod"], config["scale"],
                        config["shift"], config["weight_floor"], chest_width)
    demod.load(grid_words)
    passes = []
    for index in range(config["passes"]):
        if index > 0:
            demod.store_upload(uploads[index - 1])
        passes.append(demod.run_pass(trace))
    return passes, demod


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

CONFIG_FIELDS = ("carrier", "bw", "mod", "passes", "scale", "shift",
                 "weight_floor", "stop_after")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(folder):
    config = dict(zip(CONFIG_FIELDS, read_hex(os.path.join(folder, "cfg.hex"))))
    grid = read_hex(os.path.join(folder, "grid.hex"))
    apri = read_hex(os.path.join(folder, "apri.hex"))
    llr = read_hex(os.path.join(folder, "llr.hex"))
    count = data_cells(config["bw"])
    uploads = [apri[i * count:(i + 1) * count] for i in range(config["passes"] - 1)]
    expected = [llr[i * count:(i + 1) * count] for i in range(config["passes"])]
    return config, grid, uploads, expected


def passes_checked(config):
    return config["stop_after"] or config["passes"]


def check_case(folder, chest_width):
    config, grid, uploads, expected = read_case(folder)
    passes, _ = run_slot(config, grid, uploads, chest_width)
    mismatches = 0
    for index in range(passes_checked(config)):
        for d, (got, want) in enumerate(zip(passes[index], expected[index])):
            if got != want:
                if mismatches < 10:
                    print("  pass %d cell %d: model %09x file %09x"
                          % (index + 1, d, got, want))
                mismatches += 1
    return mismatches


def print_trace(folder, chest_width, wanted_pass, first, last):
    config, grid, uploads, _ = read_case(folder)
    print("pass  n     t  k   d     h0            h1            y0          y1"
          "          llr                     X           w   c0          c1"
          "          dw   N0            N1            D")

    def trace(pass_number, n, t, k, d, h, y, llrs, symbol, terms, dw, sums, weight_sum):
        if pass_number != wanted_pass or not first <= n <= last:
            return
        print("%-5d %-5d %-2d %-3d %-5s %-13s %-13s %-11s %-11s %-23s %-11s %-3d %-11s %-11s "
              "%-4d %-13s %-13s %d"
              % (pass_number, n, t, k, "-" if d is None else d,
                 "%d,%d" % h[0], "%d,%d" % h[1], "%d,%d" % y[0], "%d,%d" % y[1],
                 "-" if llrs is None else ",".join(str(l) for l in llrs),
                 "%d,%d" % symbol[:2], symbol[2], "%d,%d" % terms[0], "%d,%d" % terms[1],
                 dw, "%d,%d" % tuple(sums[0]), "%d,%d" % tuple(sums[1]), weight_sum))

    run_slot(config, grid, uploads, chest_width, trace)


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def selftest():
    results = []

    def expect(name, got, want):
        results.append(got == want)
        print("%-4s %-44s %s" % ("ok" if got == want else "FAIL", name,
                                 got if got == want else "%s, expected %s" % (got, want)))

    # Pilots and anchors
    expect("PRBS9 c[0..9]", prbs9(10), [0, 0, 0, 0, 0, 1, 1, 1, 1, 0])
    expect("pilot j=0 k=2", pilot(0, 2), (1, -1))
    expect("anchor y=(37,-12) j=0 k=2, CW 12", pilot_anchor((37, -12), pilot(0, 2), 12), (196, 100))
    expect("anchor y=(37,-12) j=0 k=2, CW 10", pilot_anchor((37, -12), pilot(0, 2), 10), (49, 25))

    # Interpolation
    expect("fraction t=5", fraction(5), (0, 1, 75))
    expect("fraction t=33", fraction(33), (1, 2, 256))
    expect("interpolate 100 to -60, t=5", interpolate((100,), (-60,), 75), (53,))

    # Combining and demapper, CW 12, SCALE 5, SHIFT 6
    h0, y0, h1, y1 = (40, 0), (5, -3), (0, 24), (2, 7)
    expect("z and rho_s", combine(h0, y0, h1, y1, 3), (368, -168, 272))
    expect("demap 4-QAM", demap(368, -168, 272, 0, 5, 6), [28, 0, 0, -14, 0, 0])
    expect("demap 16-QAM", demap(368, -168, 272, 1, 5, 6), [28, 13, 0, -14, 29, 0])
    expect("demap 64-QAM", demap(368, -168, 272, 2, 5, 6), [28, 31, -14, -14, 31, -30])
    expect("demap 64-QAM, SHIFT 5, symmetric clip", demap(368, -168, 272, 2, 5, 5)[5], -31)
    expect("demap reserved code 3", demap(368, -168, 272, 3, 5, 6), [28, 31, -14, -14, 31, -30])

    # Soft remapper
    expect("T(-3), T(15), T(1)", (soft_bit(-3), soft_bit(15), soft_bit(1)), (-58, 64, 30))
    expect("T table against 64 tanh(l/2)", SOFT_BIT,
           tuple(int(64 * math.tanh(l / 2) + 0.5) for l in range(17)))
    expect("level formula 64-QAM b=(49,-30,58)", symbol_level(49, -30, 58, 2), 220)
    expect("level formula 16-QAM b=(-30,49)", symbol_level(-30, 49, 0, 1), -38)
    expect("hard bits of llr=(0,-1,15)", [hard_bit(l) for l in (0, -1, 15)], [64, -64, 64])
    expect("64-QAM levels by sign (b1,b2)", [symbol_level(64, d1, d2, 2) for d1, d2 in
                                             ((64, -64), (64, 64), (-64, 64), (-64, -64))],
           [64, 192, 320, 448])
    expect("16-QAM levels by sign b1", [symbol_level(-64, d1, 0, 1) for d1 in (64, -64)], [-64, -192])
    expect("symbol 64-QAM llr=(2,-3,9,-1,5,-9)", hard_symbol([2, -3, 9, -1, 5, -9], 2),
           (320, -64, 30))
    expect("symbol 16-QAM llr=(2,-3,9,-1,5,-9)", hard_symbol([2, -3, 9, -1, 5, -9], 1),
           (192, -64, 30))
    expect("symbol 4-QAM llr=(1,9,-9,-16,-9,9)", hard_symbol([1, 9, -9, -16, -9, 9], 0),
           (64, -64, 30))
    expect("symbol 64-QAM llr=(4,0,-2,-6,1,1)", hard_symbol([4, 0, -2, -6, 1, 1], 2),
           (64, -192, 0))
    expect("symbol reserved code 3", hard_symbol([2, -3, 9, -1, 5, -9], 3), (320, -64, 30))

    # Residual sums, CW 12, 16-QAM, rounded to nearest
    symbol = (64, -64, 40)
    expect("residual h=(80,16) y=(12,-7)", residual_terms((80, 16), (12, -7), symbol, 3, 0, 12), (-1, 1))
    expect("weight term w=40", weight_term(symbol), 20)
    expect("weight term 64-QAM corner w=64", weight_term((448, -448, 64)), 1568)
    expect("pilot residual at its own anchor",
           residual_terms((196, 100), (37, -12), pilot_symbol(pilot(0, 2)), 3, 0, 12), (0, 0))
    expect("data residual at exact anchor, weak LLRs",
           residual_terms((80, 16), (28, 16), hard_symbol([1, -1, 0, 1, 1, 0], 1), 3, 0, 12), (0, 0))
    expect("residual of a zero-weight cell",
           residual_terms((80, 16), (12, -7), hard_symbol([0, 3, 0, 3, 3, 0], 1), 3, 0, 12), (0, 0))

    # Anchor update
    expect("reciprocal D=1000", reciprocal(1000), (9, 131))
    expect("update N=(300,-75) D=1000 16-QAM CW 12",
           update_anchor((500, -200), (300, -75), 1000, 16, 3, 0, 12), (538, -210))
    expect("update below floor", update_anchor((500, -200), (300, -75), 15, 16, 3, 0, 12), (500, -200))
    expect("update D=1 floor 0 64-QAM CW 14",
           update_anchor((0, 0), (3, -1), 1, 0, 5, -1, 14), (3072, -1024))
    expect("update saturates at CW bits",
           update_anchor((2040, 0), (300, 0), 1000, 16, 3, 0, 12), (2047, 0))

    failed = results.count(False)
    print("selftest: %d checks, %d failed" % (len(results), failed))
    return failed == 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="teds_demod reference model")
    parser.add_argument("--selftest", action="store_true", help="check hand-computed values")
    parser.add_argument("--check", nargs="+", metavar="CASE", help="rerun case folders against their llr.hex")
    parser.add_argument("--trace", metavar="CASE", help="print the cells of one pass of a case")
    parser.add_argument("--pass", dest="pass_number", type=int, default=1)
    parser.add_argument("--cells", default="0:63", help="first:last cell index for --trace")
    parser.add_argument("--chest-width", type=int, default=CHEST_WIDTH_DEFAULT)
    args = parser.parse_args()

    if args.selftest:
        return 0 if selftest() else 1

    if args.check:
        failed = 0
        for folder in args.check:
            mismatches = check_case(folder, args.chest_width)
            print("%-24s %s" % (folder, "ok" if mismatches == 0 else "%d mismatches" % mismatches))
            failed += mismatches != 0
        return 1 if failed else 0

    if args.trace:
        first, last = (int(v) for v in args.cells.split(":"))
        print_trace(args.trace, args.chest_width, args.pass_number, first, last)
        return 0

    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
