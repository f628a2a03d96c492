#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : teds_demod testbench vectors from the reference model
# =============================================================================

import argparse
import os
import shutil
import sys

import numpy as np

import teds_model as model

# -----------------------------------------------------------------------------
# Stimulus settings
# -----------------------------------------------------------------------------

SYMBOL_RATE = 2400.0
PATHS       = 8

# Grid units per level unit, chosen so that the I or Q sample has an RMS of
# about 32 at unit channel power for every modulation
LEVEL_AMPLITUDE = {0: 32, 1: 14, 2: 7}

# SCALE and SHIFT minus F, placing a typical inner-point LLR near 10
LLR_GAIN = {0: (160, 15), 1: (167, 13), 2: (167, 12)}

# Mean of the stand-in decoder's LLRs in the uploads after passes 1, 2 and 3
DECODER_MEAN = (6.0, 10.0, 14.0)

# The 12 modulation and bandwidth cases run three passes, because the upload
# after pass p first changes the LLRs of pass p + 2.
CASES = (
    # name       carrier  bw  mod  passes  stop  floor  doppler  snr_db  seed
    ("m0_b0",    0,       0,  0,   3,      0,    0,     20.0,    8.0,    101),
    ("m0_b1",    1,       1,  0,   3,      0,    16,    10.0,    8.0,    102),
    ("m0_b2",    2,       2,  0,   3,      0,    16,    30.0,    8.0,    103),
    ("m0_b3",    3,       3,  0,   3,      0,    16,    20.0,    8.0,    104),
    ("m1_b0",    1,       0,  1,   3,      0,    800,   20.0,    16.0,   105),
    ("m1_b1",    2,       1,  1,   3,      0,    16,    30.0,    16.0,   106),
    ("m1_b2",    3,       2,  1,   3,      0,    16,    10.0,    16.0,   107),
    ("m1_b3",    0,       3,  1,   3,      0,    16,    20.0,    16.0,   108),
    ("m2_b0",    2,       0,  2,   3,      0,    16,    20.0,    24.0,   109),
    ("m2_b1",    3,       1,  2,   3,      0,    16,    10.0,    24.0,   110),
    ("m2_b2",    0,       2,  2,   3,      0,    16,    30.0,    24.0,   111),
    ("m2_b3",    1,       3,  2,   3,      0,    16,    20.0,    24.0,   112),
    ("m3_b0",    2,       0,  3,   3,      0,    16,    20.0,    24.0,   113),
    ("workload", 0,       3,  2,   4,      0,    16,    30.0,    24.0,   114),
    ("stop2",    1,       1,  1,   4,      2,    16,    20.0,    16.0,   115),
    ("stress",   3,       0,  2,   3,      0,    0,     20.0,    20.0,   116),
)

# Front-end faults that drive the residual sums into saturation
FAULTS = {
    # name       strong subcarriers  gain  inverted pilots
    "stress":    (2,                 8.0,  6),
}


# -----------------------------------------------------------------------------
# Channel and symbols
# -----------------------------------------------------------------------------

def channel(rng, nsc, doppler_hz):
    shape = (nsc, model.BRANCHES, PATHS)
    gains = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / np.sqrt(2 * PATHS)
    angles = rng.uniform(0.0, 2 * np.pi, shape)
    phases = rng.uniform(0.0, 2 * np.pi, shape)
    times = np.arange(model.SYMBOLS) / SYMBOL_RATE
    rotation = 2 * np.pi * doppler_hz * np.cos(angles)[None] * times[:, None, None, None]
    return np.sum(gains[None] * np.exp(1j * (rotation + phases[None])), axis=-1)


def level(b0, b1, b2, mod):
    mod = model.modulation(mod)
    if mod == 0:
        magnitude = 1
    elif mod == 1:
        magnitude = 3 if b1 else 1
    else:
        magnitude = (3, 1, 5, 7)[2 * b1 + b2]
    return -magnitude if b0 else magnitude


def symbol_energy(mod):
    return {0: 2.0, 1: 10.0, 2: 42.0}[model.modulation(mod)]


def slot_symbols(bits, nsc, mod):
    symbols = np.zeros((model.SYMBOLS, nsc), dtype=complex)
    for t in range(model.SYMBOLS):
        for k in range(nsc):
            d = model.data_index(t, k, nsc)
            if d is None:
                p = model.pilot(model.PILOT_SYMBOLS.index(t), k)
                symbols[t, k] = complex(*p)
            else:
                b = bits[d]
                symbols[t, k] = complex(level(b[0], b[1], b[2], mod), level(b[3], b[4], b[5], mod))
    return symbols


def quantize(values):
    return np.clip(np.rint(values), -128, 127).astype(int)


def received_grid(rng, gains, symbols, amplitude, snr_db, mod):
    nsc = symbols.shape[1]
    sigma = amplitude * np.sqrt(symbol_energy(mod) / (2 * 10 ** (snr_db / 10)))
    shape = gains.shape
    noise = sigma * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))
    y = amplitude * gains * symbols[:, :, None] + noise
    y_i = quantize(y.real)
    y_q = quantize(y.imag)
    words = []
    for t in range(model.SYMBOLS):
        for k in range(nsc):
            cell = [(int(y_i[t, k, b]), int(y_q[t, k, b])) for b in range(model.BRANCHES)]
            words.append(model.pack_grid(cell[0], cell[1]))
    return words


# -----------------------------------------------------------------------------
# Stand-in decoder
# -----------------------------------------------------------------------------

def decoder_upload(rng, bits, mod, mean):
    # Unused slots carry random values, because the block must ignore them.
    used = model.USED_SLOTS[model.modulation(mod)]
    spread = np.sqrt(2 * mean)
    words = []
    for cell_bits in bits:
        llrs = []
        for slot in range(6):
            if slot in used:
                value = int(np.rint(rng.normal(mean, spread)))
                llrs.append(model.clamp(-value if cell_bits[slot] else value, -16, 15))
            else:
                llrs.append(int(rng.integers(-16, 16)))
        words.append(model.pack_apri(llrs))
    return words


# -----------------------------------------------------------------------------
# Case generation
# -----------------------------------------------------------------------------

def llr_gain(mod, chest_width):
    scale, shift = LLR_GAIN[model.modulation(mod)]
    return scale, shift + chest_width - 9


def build_case(entry, chest_width):
    name, carrier, bw, mod, passes, stop, floor, doppler, snr_db, seed = entry
    rng = np.random.default_rng(seed)
    nsc = model.SUBCARRIERS[bw]
    scale, shift = llr_gain(mod, chest_width)
    config = {"carrier": carrier, "bw": bw, "mod": mod, "passes": passes, "scale": scale,
              "shift": shift, "weight_floor": floor, "stop_after": stop}

    gains = channel(rng, nsc, doppler)
    bits = rng.integers(0, 2, (model.data_cells(bw), 6))
    symbols = slot_symbols(bits, nsc, mod)
    if name in FAULTS:
        strong, gain, inverted = FAULTS[name]
        gains[:, :strong, :] *= gain
        for _ in range(inverted):
            t = model.PILOT_SYMBOLS[rng.integers(0, model.ANCHORS)]
            symbols[t, rng.integers(0, nsc)] *= -1
    grid = received_grid(rng, gains, symbols, LEVEL_AMPLITUDE[model.modulation(mod)], snr_db, mod)
    uploads = [decoder_upload(rng, bits, mod, DECODER_MEAN[p]) for p in range(passes - 1)]

    llr_passes, demod = model.run_slot(config, grid, uploads, chest_width)
    return config, grid, uploads, llr_passes, bits, demod


def banner(file_name, description):
    rule = "// " + "=" * 74
    return [rule, "// %s : %s" % (file_name, description), rule]


def write_words(path, header, words, digits):
    with open(path, "w") as handle:
        for line in header:
            handle.write(line + "\n")
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def write_case(folder, name, config, grid, uploads, llr_passes):
    os.makedirs(folder)
    generator = "generated by model/gen_vectors.py"

    header = banner("cfg.hex", "%s slot configuration, %s" % (name, generator))
    with open(os.path.join(folder, "cfg.hex"), "w") as handle:
        handle.write("\n".join(header) + "\n")
        for field in model.CONFIG_FIELDS:
            handle.write("%08x  // %s\n" % (config[field], field))

    write_words(os.path.join(folder, "grid.hex"),
                banner("grid.hex", "%s grid cells, %s" % (name, generator)), grid, 8)
    write_words(os.path.join(folder, "apri.hex"),
                banner("apri.hex", "%s decoder uploads, %s" % (name, generator)),
                [word for upload in uploads for word in upload], 8)
    write_words(os.path.join(folder, "llr.hex"),
                banner("llr.hex", "%s expected LLR words, %s" % (name, generator)),
                [word for words in llr_passes for word in words], 9)


def case_summary(name, config, llr_passes, bits, demod):
    used = model.USED_SLOTS[model.modulation(config["mod"])]
    values = [model.unpack_llr(word) for word in llr_passes[0]]
    saturated = sum(abs(v[i]) == 31 for v in values for i in used)
    errors = sum((v[i] < 0) != bool(b[i]) for v, b in zip(values, bits) for i in used)
    total = len(values) * len(used)
    changed = [sum(a != b for a, b in zip(llr_passes[p - 1], llr_passes[p]))
               for p in range(1, len(llr_passes))]
    stats = demod.stats
    return ("%-9s %d  %5.1f%%  %5.1f%%  %-14s %6d  %6d  %6d  %6d"
            % (name, config["passes"], 100.0 * saturated / total, 100.0 * errors / total,
               "/".join(str(c) for c in changed), stats["anchors_kept"],
               stats["residual_saturations"], stats["sum_saturations"],
               stats["anchor_saturations"]))


def remove_old_cases(out):
    if not os.path.isdir(out):
        os.makedirs(out)
        return
    for entry in sorted(os.listdir(out)):
        folder = os.path.join(out, entry)
        if os.path.isfile(os.path.join(folder, "cfg.hex")):
            shutil.rmtree(folder)


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="write teds_demod testbench vectors")
    parser.add_argument("--chest-width", type=int, default=model.CHEST_WIDTH_DEFAULT)
    parser.add_argument("--out", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--only", nargs="+", metavar="CASE", help="write only these cases")
    args = parser.parse_args()

    out = os.path.normpath(args.out)
    cases = [entry for entry in CASES if not args.only or entry[0] in args.only]
    if args.only:
        for entry in cases:
            shutil.rmtree(os.path.join(out, entry[0]), ignore_errors=True)
    else:
        remove_old_cases(out)

    print("case      P  LLR31   pass-1  changed words  kept    r sat   N sat   a sat")
    print("                     errors  by pass        anchors")
    total = 0
    for entry in cases:
        config, grid, uploads, llr_passes, bits, demod = build_case(entry, args.chest_width)
        folder = os.path.join(out, entry[0])
        write_case(folder, entry[0], config, grid, uploads, llr_passes)
        total += sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        print(case_summary(entry[0], config, llr_passes, bits, demod))
    print("%d cases, %d bytes, chest width %d, written to %s"
          % (len(cases), total, args.chest_width, out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
