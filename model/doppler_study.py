#!/usr/bin/env python3
# =============================================================================
# doppler_study.py : anchor error of refinement against fixed-centre extrapolation
# =============================================================================

import argparse
import contextlib
import sys

import numpy as np

import gen_vectors as stimulus
import teds_model as model

# -----------------------------------------------------------------------------
# Study settings
# -----------------------------------------------------------------------------

MODULATION         = 1
BANDWIDTH          = 3
PASSES             = 4
FLOOR              = 16
DOPPLERS           = (0.0, 20.0, 40.0)

# SNR in dB and the stand-in decoder's LLR means after passes 1 to 3
CONDITIONS = (
    (30.0, (10.0, 14.0, 16.0)),
    (20.0, (10.0, 14.0, 16.0)),
    (12.0, (10.0, 14.0, 16.0)),
    (6.0,  (1.0, 2.0, 3.0)),
)

# Modulations and data LLR magnitudes for the channel linear in time
LINEAR_MODULATIONS = (0, 1, 2)
LINEAR_MAGNITUDES  = (1, 2)

# Edge extrapolation factors of the fixed-centre update
EDGE_FACTORS = (4.0 / 13.0, 3.5 / 12.5)


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def linear_channel(rng, nsc):
    shape = (nsc, model.BRANCHES)
    start = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)
    end = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2)
    weights = np.arange(model.SYMBOLS) / (model.SYMBOLS - 1)
    return start[None] * (1 - weights[:, None, None]) + end[None] * weights[:, None, None]


def calibrated_gain(sigma, chest_width):
    # SCALE / 2^SHIFT = 2 / (2^F sigma^2) gives LLRs in natural units.
    factor = 2.0 / (2 ** (chest_width - 9) * sigma * sigma)
    shift = int(np.floor(np.log2(255.0 / factor)))
    return int(round(factor * 2 ** shift)), shift


# -----------------------------------------------------------------------------
# Former soft-level rule
# -----------------------------------------------------------------------------

# Comparison only. The symbol of the sums is the level formula applied to the
# soft bits, so weak LLRs shrink it towards zero.
def former_soft_symbol(llrs, mod):
    mod = model.modulation(mod)
    bits = [model.soft_bit(l) for l in llrs]
    s_i = model.symbol_level(bits[0], bits[1], bits[2], mod)
    s_q = model.symbol_level(bits[3], bits[4], bits[5], mod)
    weight = min(abs(bits[i]) for i in model.USED_SLOTS[mod])
    return s_i, s_q, weight


# run_pass looks the symbol rule up in the model module at every cell, so the
# former rule is swapped in there for the length of one pass.
@contextlib.contextmanager
def symbol_rule(rule):
    kept = model.hard_symbol
    model.hard_symbol = rule
    try:
        yield
    finally:
        model.hard_symbol = kept


# -----------------------------------------------------------------------------
# Anchor estimates
# -----------------------------------------------------------------------------

def anchor_array(demod):
    scale = 2.0 ** -demod.frac_bits
    values = np.zeros((demod.nsc, model.ANCHORS, model.BRANCHES), dtype=complex)
    for k in range(demod.nsc):
        for j in range(model.ANCHORS):
            for b in range(model.BRANCHES):
                values[k, j, b] = complex(*demod.anchors[k][j][b]) * scale
    return values


def fixed_centre_update(anchors, cells, nsc):
    numerator = np.zeros((nsc, model.ANCHORS, model.BRANCHES), dtype=complex)
    denominator = np.zeros((nsc, model.ANCHORS))
    for t, k, y, soft in cells:
        s = complex(soft[0], soft[1]) / 64.0
        weight = soft[2] / 64.0
        j = model.region(t)
        denominator[k, j] += weight * abs(s) ** 2
        for b in range(model.BRANCHES):
            numerator[k, j, b] += weight * np.conj(s) * complex(*y[b])

    # A region under the floor keeps its anchor and is not used to extrapolate.
    valid = 16.0 * denominator >= FLOOR
    means = np.where(valid[:, :, None], numerator / np.maximum(denominator, 1e-12)[:, :, None], anchors)
    new = means.copy()
    for edge, factor in ((0, EDGE_FACTORS[0]), (2, EDGE_FACTORS[1])):
        extrapolate = valid[:, edge] & valid[:, 1]
        new[extrapolate, edge] += (means[extrapolate, edge] - means[extrapolate, 1]) * factor
    return new


def anchor_error(anchors, truth):
    reference = truth[list(model.PILOT_SYMBOLS)].transpose(1, 0, 2)
    return np.sqrt(np.sum(np.abs(anchors - reference) ** 2) / np.sum(np.abs(reference) ** 2))


def channel_error(anchors, truth):
    error = 0.0
    power = 0.0
    for t in range(model.SYMBOLS):
        if t in model.PILOT_SYMBOLS:
            continue
        left, right, f = model.fraction(t)
        estimate = anchors[:, left] + (anchors[:, right] - anchors[:, left]) * (f / 256.0)
        error += np.sum(np.abs(estimate - truth[t]) ** 2)
        power += np.sum(np.abs(truth[t]) ** 2)
    return np.sqrt(error / power)


# -----------------------------------------------------------------------------
# Slot runs
# -----------------------------------------------------------------------------

def compare(demod, truth, next_cells):
    pilot_only = anchor_array(demod)
    spec = [pilot_only]
    plan = [pilot_only]
    for index in range(PASSES - 1):
        cells = next_cells(index)
        spec.append(anchor_array(demod))
        plan.append(fixed_centre_update(plan[-1], cells, demod.nsc))
    return ([anchor_error(a, truth) for a in spec] + [anchor_error(a, truth) for a in plan[1:]],
            [channel_error(a, truth) for a in (spec[0], spec[-1], plan[-1])])


def drifting_slot(seed, rule, chest_width, doppler, snr_db, decoder_means):
    rng = np.random.default_rng(seed)
    nsc = model.SUBCARRIERS[BANDWIDTH]
    amplitude = stimulus.LEVEL_AMPLITUDE[MODULATION]
    gains = stimulus.channel(rng, nsc, doppler)
    bits = rng.integers(0, 2, (model.data_cells(BANDWIDTH), 6))
    symbols = stimulus.slot_symbols(bits, nsc, MODULATION)
    grid = stimulus.received_grid(rng, gains, symbols, amplitude, snr_db, MODULATION)
    uploads = [stimulus.decoder_upload(rng, bits, MODULATION, mean) for mean in decoder_means]

    sigma = amplitude * np.sqrt(stimulus.symbol_energy(MODULATION) / (2 * 10 ** (snr_db / 10)))
    scale, shift = calibrated_gain(sigma, chest_width)
    demod = model.Demodulator(BANDWIDTH, MODULATION, scale, shift, FLOOR, chest_width)
    demod.load(grid)

    def next_cells(index):
        cells = []
        if index > 0:
            demod.store_upload(uploads[index - 1])
        with symbol_rule(rule):
            demod.run_pass(lambda p, n, t, k, d, h, y, llrs, soft, *rest: cells.append((t, k, y, soft)))
        return cells

    return compare(demod, amplitude * gains, next_cells)


def linear_slot(seed, rule, chest_width, mod, magnitude):
    rng = np.random.default_rng(seed)
    nsc = model.SUBCARRIERS[BANDWIDTH]
    amplitude = stimulus.LEVEL_AMPLITUDE[mod]
    gains = linear_channel(rng, nsc)
    bits = rng.integers(0, 2, (model.data_cells(BANDWIDTH), 6))
    symbols = stimulus.slot_symbols(bits, nsc, mod)
    grid = stimulus.received_grid(rng, gains, symbols, amplitude, 200.0, mod)

    demod = model.Demodulator(BANDWIDTH, mod, 1, 0, FLOOR, chest_width)
    demod.load(grid)

    # Data LLRs of the true sign and one magnitude, in all six slots
    llrs = np.where(bits == 0, magnitude, -magnitude)
    demod.store_upload([model.pack_apri([int(l) for l in cell]) for cell in llrs])

    # Every update takes its data symbols from the stored LLRs, as passes 2 to 4 do.
    def next_cells(index):
        cells = []
        for n, y in enumerate(demod.grid):
            t, k = divmod(n, nsc)
            d = model.data_index(t, k, nsc)
            if d is None:
                symbol = model.pilot_symbol(model.pilot(model.PILOT_SYMBOLS.index(t), k))
            else:
                symbol = rule(demod.apri[d], demod.mod)
            demod.accumulate(t, k, demod.channel(t, k), y, symbol)
            cells.append((t, k, y, symbol))
        demod.update()
        return cells

    return compare(demod, amplitude * gains, next_cells)


def average(runs):
    return [float(np.sqrt(np.mean(np.square(values)))) for values in zip(*runs)]


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

MAIN_HEADER = ("Channel", "SNR dB", "Pilot", "Res. 2", "Res. 3", "Res. 4",
               "Fixed 2", "Fixed 3", "Fixed 4", "Data pilot", "Data res.", "Data fixed")
FORMER_HEADER = ("Channel", "SNR dB", "Soft 2", "Soft 3", "Soft 4", "Data soft")


def table(header, rows):
    widths = [max(len(header[i]), max(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="anchor refinement against Doppler")
    parser.add_argument("--slots", type=int, default=4, help="slots per row")
    parser.add_argument("--seed", type=int, default=0, help="added to every slot seed")
    parser.add_argument("--chest-width", type=int, default=model.CHEST_WIDTH_DEFAULT)
    args = parser.parse_args()

    # Row conditions
    conditions = []
    for snr_db, decoder_means in CONDITIONS:
        for doppler in DOPPLERS:
            label = "%g Hz" % doppler
            if decoder_means[0] < 2:
                label += ", weak"
            seeds = [args.seed + 1000 * slot + int(doppler) for slot in range(args.slots)]
            conditions.append((label, "%g" % snr_db, seeds, drifting_slot,
                               (doppler, snr_db, decoder_means)))
    for mod in LINEAR_MODULATIONS:
        for magnitude in LINEAR_MAGNITUDES:
            label = "linear %d-QAM, L %d" % (4 ** (mod + 1), magnitude)
            seeds = [args.seed + 500 + slot for slot in range(args.slots)]
            conditions.append((label, "--", seeds, linear_slot, (mod, magnitude)))

    # Slot runs under both symbol rules
    main_rows = []
    former_rows = []
    for label, snr, seeds, slot_run, settings in conditions:
        results = {}
        for rule in (model.hard_symbol, former_soft_symbol):
            runs = [slot_run(seed, rule, args.chest_width, *settings) for seed in seeds]
            results[rule] = (average([run[0] for run in runs]), average([run[1] for run in runs]))

        anchors, channels = results[model.hard_symbol]
        main_rows.append([label, snr] + ["%.3f" % v for v in anchors + channels])
        anchors, channels = results[former_soft_symbol]
        former_rows.append([label, snr] + ["%.3f" % v for v in anchors[1:4] + channels[1:2]])
        print("  ".join(main_rows[-1] + former_rows[-1][2:]), file=sys.stderr)

    print(table(MAIN_HEADER, main_rows))
    print()
    print(table(FORMER_HEADER, former_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
