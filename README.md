# teds_demod

`teds_demod` is the turbo-equalizing slot demodulator of the TEDS base-station
baseband ASIC, in sky130hd at 83.3 MHz (12.0 ns). It loads a slot grid of up to
48 subcarriers by 34 symbols from the front end, then runs up to four passes of
two-branch MRC equalization, max-log demapping and decision-directed anchor
refinement, exchanging LLRs with the turbo decoder on each pass. It is one flat
level of about 66,000 cells at `CHEST_WIDTH` 10 and nine 512x32 SRAMs.

![Placed layout, run r04](runs/layout_placed.png)

The doc/ folder holds the Slot Demodulator Datasheet (the specification), the
Interface Datasheet (ports, registers and transfer rules), the Design Review
and the Anchor Refinement Study.

## Status

The design is **not signed off**. The RTL, model, testbench and constraints are
in at full size, and the flow runs from synthesis to a placed database on the
designed floorplan, with placed setup within 0.04 ns of the clock. The
testbench passes all twelve runs and the mutant bars. Clock tree, routing, GDS
and the full sign-off run have not been made yet, so no routed figure exists.
The floorplan's channels cannot carry the design's wiring (global routing at
170% of the resource in r02), so the macro arrangement must change before
routing. Open items are listed in signoff/pending with their figures, and the
runs in the Run Table of runs/. The design is flat, so flat timing across a hierarchy
has nothing to judge.

The table gives each target against the measured result.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass length, 150 kHz, anchor update included | 4,000 cycles | 3,583 cycles | bench `workload`, commit of this README |
| LLR latency from grid read issue | 10 cycles | 10 cycles | bench `workload`, commit of this README |
| Cells (synthesis, before scan) | about 36,000 planned, 72,000 ceiling | 66,098 at `CHEST_WIDTH` 10 | r03, r04 (runs/) |
| Starting utilization | 45% | 45% (floorplan sized from 399,493 um2); 49.3% after repair | r04 |
| Outline | about 1.6:1 | 2,366 x 1,511 um (1.57:1) | r04 |
| Setup WNS at ss, placed | -0.6 ns or better | -0.033 ns (TNS -0.0 ns), hold +0.070 ns at ff | r04 |
| Global routing | no overflow | 170% of met1 to met4 resource at CW 12 | r02 |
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
