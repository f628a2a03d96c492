#!/usr/bin/env python3
# =============================================================================
# doppler_study.py : anchor error of refinement against fixed-centre extrapolation
# =============================================================================

import argparse
import sys

import numpy as np

import gen_vectors as stimulus
import teds_model as model

# -----------------------------------------------------------------------------
# Study settings
# -----------------------------------------------------------------------------

MODULATION         = 1
LINEAR_MODULATION  = 0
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

# Forced data weights (out of 64) for the channel linear in time
LINEAR_WEIGHTS = (6, 30)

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


def drifting_slot(seed, doppler, snr_db, decoder_means, chest_width):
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
        demod.run_pass(lambda p, n, t, k, d, h, y, llrs, soft, *rest: cells.append((t, k, y, soft)))
        return cells

    return compare(demod, amplitude * gains, next_cells)


def linear_slot(seed, weight, chest_width):
    rng = np.random.default_rng(seed)
    nsc = model.SUBCARRIERS[BANDWIDTH]
    amplitude = stimulus.LEVEL_AMPLITUDE[LINEAR_MODULATION]
    gains = linear_channel(rng, nsc)
    bits = rng.integers(0, 2, (model.data_cells(BANDWIDTH), 6))
    symbols = stimulus.slot_symbols(bits, nsc, LINEAR_MODULATION)
    grid = stimulus.received_grid(rng, gains, symbols, amplitude, 200.0, LINEAR_MODULATION)

    demod = model.Demodulator(BANDWIDTH, LINEAR_MODULATION, 1, 0, FLOOR, chest_width)
    demod.load(grid)

    # Soft symbols are the true points with a forced weight, so only the update rule differs.
    def next_cells(index):
        cells = []
        for n, y in enumerate(demod.grid):
            t, k = divmod(n, nsc)
            s = symbols[t, k]
            w = 64 if t in model.PILOT_SYMBOLS else weight
            soft = (64 * int(s.real), 64 * int(s.imag), w)
            demod.accumulate(t, k, demod.channel(t, k), y, soft)
            cells.append((t, k, y, soft))
        demod.update()
        return cells

    return compare(demod, amplitude * gains, next_cells)


def average(runs):
    return [float(np.sqrt(np.mean(np.square(values)))) for values in zip(*runs)]


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def table(rows):
    header = ("Channel", "SNR dB", "Pilot", "Res. 2", "Res. 3", "Res. 4",
              "Fixed 2", "Fixed 3", "Fixed 4", "Data pilot", "Data res.", "Data fixed")
    widths = [max(len(header[i]), max(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="anchor refinement against Doppler")
    parser.add_argument("--slots", type=int, default=4, help="slots per row")
    parser.add_argument("--chest-width", type=int, default=model.CHEST_WIDTH_DEFAULT)
    args = parser.parse_args()

    rows = []
    for snr_db, decoder_means in CONDITIONS:
        for doppler in DOPPLERS:
            runs = [drifting_slot(1000 * slot + int(doppler), doppler, snr_db, decoder_means,
                                  args.chest_width) for slot in range(args.slots)]
            anchors = average([run[0] for run in runs])
            channels = average([run[1] for run in runs])
            label = "%g Hz" % doppler
            if decoder_means[0] < 2:
                label += ", weak"
            rows.append([label, "%g" % snr_db] + ["%.3f" % v for v in anchors + channels])
            print("  ".join(rows[-1]), file=sys.stderr)

    for weight in LINEAR_WEIGHTS:
        runs = [linear_slot(500 + slot, weight, args.chest_width) for slot in range(args.slots)]
        anchors = average([run[0] for run in runs])
        channels = average([run[1] for run in runs])
        rows.append(["linear, w %d/64" % weight, "--"]
                    + ["%.3f" % v for v in anchors + channels])
        print("  ".join(rows[-1]), file=sys.stderr)

    print(table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
