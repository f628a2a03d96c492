# teds_demod

`teds_demod` is the turbo-equalizing slot demodulator of the TEDS base-station
baseband ASIC, in sky130hd at 83.3 MHz (12.0 ns). It loads a slot grid of up to
48 subcarriers by 34 symbols from the front end, then runs up to four passes of
two-branch MRC equalization, max-log demapping and decision-directed anchor
refinement, exchanging LLRs with the turbo decoder on each pass. It is one flat
level of about 61,000 cells at `CHEST_WIDTH` 10 and nine 512x32 SRAMs.

![Placed layout](runs/layout_placed.png)

The specification is doc/spec.rst, the ports and registers are in
doc/interface.rst, the plan review is doc/design_review.rst, and the anchor
refinement study is doc/anchor_refinement.rst.

## Status

The design is **not signed off**. The RTL, model, testbench and constraints are
in at full size, and the flow runs from synthesis to a placed database on the
designed floorplan. Clock tree, routing, GDS and the full sign-off run have not
been made yet, so no routed figure exists. Open items are listed in
signoff/pending with their figures.

The table gives each target against the measured result.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass length, 150 kHz, anchor update included | 4,000 cycles | MEASURED_PASS | bench `workload`, RUN_BENCH |
| LLR latency from grid read issue | 10 cycles | MEASURED_LAT | bench `workload`, RUN_BENCH |
| Cells (synthesis, before scan) | about 36,000 planned, 72,000 ceiling | 60,951 at `CHEST_WIDTH` 10 | runs/synthesis_width.rst |
| Starting utilization | 45% | MEASURED_UTIL | RUN_PLACE |
| Outline | about 1.6:1 | MEASURED_DIE | RUN_PLACE |
| Setup WNS at ss, placed | within 0.6 ns of 12.0 ns | MEASURED_WNS | RUN_PLACE |
| Setup, hold, transition at sign-off | met | not run | |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not run (no clock tree yet) | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Python 3 and the sky130A PDK with its SRAM macros in
`$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the model self-test, the sign-off command's lock, design, bench and
mutant checks, the flow through global placement, `signoff run --early` on the
placed database and the floorplan check (with its failing bad input).

Other targets are `make vectors` (regenerates tests/cases/ from the model),
`make bench`, `make synth`, `make floorplan`, `make place` and `make early`.
The build folder is build/, which may be a link to a cache folder.
