#!/usr/bin/env python3
# =============================================================================
# gen_weak_apri.py : weak a-priori LLR slots for the refinement testbench
# =============================================================================

import argparse
import math
import os
import shutil
import sys

import numpy as np

import gen_vectors as vectors
import teds_model as model

# -----------------------------------------------------------------------------
# Slot settings
# -----------------------------------------------------------------------------

BANDWIDTH    = 1
PASSES       = 4
WEIGHT_FLOOR = 16

# Pass-1 LLR shares that SCALE and SHIFT are chosen for
SATURATED_SHARE = 0.08
ZERO_SHARE      = 0.03

# Gain is in grid units per level unit and noise is the RMS of each I and Q
# sample in grid units. The 64-QAM slots get half the 16-QAM gain, so that
# level 7 stays inside the 8-bit grid on most subcarriers. Passes 3 and 4
# may exceed pass 1 by 1% of the slot's decisions. Zero LLRs count as wrong,
# and on the weakest subcarriers they come and go as the refined anchors
# move, which the share allows for. The fault it guards against costs
# hundreds of decisions.
ALLOWANCE_SHARE = 0.01

SLOTS = (
    # name     carrier  mod  gain  noise  magnitude  seed
    ("m1_a1",  0,       1,   22.0, 1.5,   1,         13),
    ("m2_a1",  1,       2,   11.0, 0.8,   1,         103),
    ("m2_a2",  2,       2,   11.0, 0.8,   2,         54),
)

CONFIG_FIELDS = ("carrier", "bandwidth", "modulation", "passes", "scale", "shift", "allowance")


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def static_grid(rng, nsc, mod, gain, noise, bits):
    gains = vectors.channel(rng, nsc, 0.0)
    symbols = vectors.slot_symbols(bits, nsc, mod)

    # received_grid takes the noise as an SNR over the mean symbol energy
    snr_db = 10.0 * math.log10(gain ** 2 * vectors.symbol_energy(mod) / (2.0 * noise ** 2))
    return vectors.received_grid(rng, gains, symbols, gain, snr_db, mod)


def clipped_samples(grid):
    samples = [value for word in grid for cell in model.unpack_grid(word) for value in cell]
    return sum(value in (-128, 127) for value in samples)


def weak_upload(rng, bits, mod, magnitude):
    used = model.USED_SLOTS[model.modulation(mod)]
    words = []
    for cell_bits in bits:
        llrs = [int(value) for value in rng.integers(-16, 16, 6)]
        for slot in used:
            llrs[slot] = -magnitude if cell_bits[slot] else magnitude
        words.append(model.pack_apri(llrs))
    return words


def sent_words(bits, mod):
    used = model.USED_SLOTS[model.modulation(mod)]
    return [sum(int(cell_bits[slot]) << slot for slot in used) for cell_bits in bits]


# -----------------------------------------------------------------------------
# Noise scaling
# -----------------------------------------------------------------------------

def pass1_products(grid, mod):
    demod = model.Demodulator(BANDWIDTH, mod, 1, 0, WEIGHT_FLOOR)
    demod.load(grid)
    products = []
    for n, y in enumerate(demod.grid):
        t, k = divmod(n, demod.nsc)
        if model.data_index(t, k, demod.nsc) is None:
            continue
        h = demod.channel(t, k)
        products.append(model.combine(h[0], y[0], h[1], y[1], demod.frac_bits))
    return products


def llr_shares(products, mod, scale, shift):
    used = model.USED_SLOTS[model.modulation(mod)]
    saturated = 0
    zero = 0
    for z_i, z_q, rho_s in products:
        llrs = model.demap(z_i, z_q, rho_s, mod, scale, shift)
        saturated += sum(abs(llrs[slot]) == 31 for slot in used)
        zero += sum(llrs[slot] == 0 for slot in used)
    total = len(products) * len(used)
    return saturated / total, zero / total


# Each SHIFT is tried with SCALE from 128 to 255, which covers every LLR gain
# once at the finest step.
def noise_scaling(products, mod):
    best = None
    for shift in range(8, 22):
        for scale in range(128, 256):
            saturated, zero = llr_shares(products, mod, scale, shift)
            distance = abs(saturated - SATURATED_SHARE) + abs(zero - ZERO_SHARE)
            if best is None or distance < best[0]:
                best = (distance, scale, shift, saturated, zero)
    return best[1:]


# -----------------------------------------------------------------------------
# Model figures
# -----------------------------------------------------------------------------

def wrong_decisions(llr_words, bits, mod):
    used = model.USED_SLOTS[model.modulation(mod)]
    wrong = 0
    for word, cell_bits in zip(llr_words, bits):
        llrs = model.unpack_llr(word)
        for slot in used:
            wrong += llrs[slot] >= 0 if cell_bits[slot] else llrs[slot] <= 0
    return wrong


# -----------------------------------------------------------------------------
# Slot generation
# -----------------------------------------------------------------------------

def build_slot(entry):
    name, carrier, mod, gain, noise, magnitude, seed = entry
    rng = np.random.default_rng(seed)
    nsc = model.SUBCARRIERS[BANDWIDTH]

    bits = rng.integers(0, 2, (model.data_cells(BANDWIDTH), 6))
    grid = static_grid(rng, nsc, mod, gain, noise, bits)
    uploads = [weak_upload(rng, bits, mod, magnitude) for _ in range(PASSES)]

    scale, shift, saturated, zero = noise_scaling(pass1_products(grid, mod), mod)
    decisions = len(bits) * len(model.USED_SLOTS[model.modulation(mod)])
    allowance = math.ceil(ALLOWANCE_SHARE * decisions)
    config = {"carrier": carrier, "bandwidth": BANDWIDTH, "modulation": mod, "passes": PASSES,
              "scale": scale, "shift": shift, "allowance": allowance}

    model_config = {"bw": BANDWIDTH, "mod": mod, "passes": PASSES, "scale": scale,
                    "shift": shift, "weight_floor": WEIGHT_FLOOR}
    llr_passes, _ = model.run_slot(model_config, grid, uploads)
    wrong = [wrong_decisions(words, bits, mod) for words in llr_passes]

    summary = {"saturated": saturated, "zero": zero, "clipped": clipped_samples(grid), "wrong": wrong,
               "decisions": decisions}
    return config, grid, sent_words(bits, mod), uploads, summary


def write_slot(folder, index, entry, config, grid, sent, uploads):
    name = entry[0]
    generator = "generated by model/gen_weak_apri.py"
    prefix = "slot%d_" % index

    file_name = prefix + "config.hex"
    header = vectors.banner(file_name, "%s configuration, %s" % (name, generator))
    with open(os.path.join(folder, file_name), "w") as handle:
        handle.write("\n".join(header) + "\n")
        for field in CONFIG_FIELDS:
            handle.write("%08x  // %s\n" % (config[field], field))

    file_name = prefix + "grid.hex"
    vectors.write_words(os.path.join(folder, file_name),
                        vectors.banner(file_name, "%s grid cells, %s" % (name, generator)), grid, 8)

    file_name = prefix + "bits.hex"
    vectors.write_words(os.path.join(folder, file_name),
                        vectors.banner(file_name, "%s sent bits, %s" % (name, generator)), sent, 2)

    file_name = prefix + "apri.hex"
    vectors.write_words(os.path.join(folder, file_name),
                        vectors.banner(file_name, "%s decoder uploads, %s" % (name, generator)),
                        [word for upload in uploads for word in upload], 8)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="write the weak a-priori LLR slots")
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases", "weak_apri"))
    args = parser.parse_args()

    folder = os.path.normpath(args.out)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    print("slot  name    SCALE  SHIFT  LLR31   LLR0    clipped  wrong by pass (model)  of     limit")
    for index, entry in enumerate(SLOTS):
        config, grid, sent, uploads, summary = build_slot(entry)
        write_slot(folder, index, entry, config, grid, sent, uploads)
        wrong = summary["wrong"]
        print("%-5d %-7s %-6d %-6d %5.1f%%  %5.1f%%  %-7d  %-22s %-6d %d"
              % (index, entry[0], config["scale"], config["shift"], 100.0 * summary["saturated"],
                 100.0 * summary["zero"], summary["clipped"], "/".join(str(w) for w in wrong),
                 summary["decisions"], wrong[0] + config["allowance"]))
    print("%d slots written to %s" % (len(SLOTS), folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())
