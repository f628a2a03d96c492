# teds_demod

`teds_demod` is the turbo-equalizing slot demodulator of the TEDS base-station
baseband ASIC, in sky130hd at 83.3 MHz (12.0 ns). It loads a slot grid of up to
48 subcarriers by 34 symbols from the front end, then runs up to four passes of
two-branch MRC equalization, max-log demapping and decision-directed anchor
refinement, exchanging LLRs with the turbo decoder on each pass. It is one flat
level of about 66,000 cells at `CHEST_WIDTH` 10 and nine 512x32 SRAMs.

![Placed layout, runs r06 and r07](runs/layout_placed.png)

The doc/ folder holds the Slot Demodulator Datasheet (the specification), the
Interface Datasheet (ports, registers and transfer rules), the Design Review
and the Anchor Refinement Study.

## Status

The design is **not signed off**. RTL is frozen at commit 45713c4, whose
change to the carrier configuration registers was called for by the sign-off
rtl check of run r07. From there an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit. Run r07 was made from
the RTL before that change (commit 124890d).

The flow has stages from synthesis through scan, placement, a designed clock
tree, global and detailed routing, fill and GDS. The layout does not route:
global routing leaves overflow at every core size tried (run r06), the routed
run was made with the overflow reported as a miss, and after three passes the
detailed router still had 140,565 violations. No routed database, GDS or full
sign-off report has been finished yet, and the finish and GDS stages have run
only on test databases. Every miss is listed in signoff/pending with its
figure, and the runs in the Run Table of runs/. The design is flat, so flat
timing across a hierarchy has nothing to judge.

The table gives each target against the measured result.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass length, 150 kHz, anchor update included | 4,000 cycles | 3,583 cycles | bench `workload` (r05, r07) |
| LLR latency from grid read issue | 10 cycles | 10 cycles | bench `workload` (r05, r07) |
| Cells (synthesis, before scan) | about 36,000 planned, 72,000 ceiling | 66,480 | r06 |
| Starting utilization | 45% | 34% (missed, core sized from routed demand) | r06 |
| Outline | about 1.6:1 | 2,477.6 x 1,565.1 um (1.58:1) | r06 |
| Setup WNS at ss, placed | -0.6 ns or better | -0.263 ns | r06 |
| Insertion delay, skew at ss | 3.5 ns, 0.6 ns | 3.08 ns, 0.48 ns after the tree | r07 |
| Global routing | no overflow | 7,930 after repair (34,266 with adjustments 0.45, 0.35, 0.10, 0.10 in r06) | r07 |
| Setup at ss after global route | met | -3.287 ns (TNS -56.0 ns) | r07 |
| Detailed route | no violation | 140,565 after three passes | r07 |
| Equivalence, gate-level bench | pass | pass (netlist of global route) | r07 |
| Hold buffers | under 8% of cell area | 0.42% after global route | r07 |
| Setup, hold, transition, IR drop, DRC, LVS at sign-off | met | not run (no routed database) | |
| Coverage, lines and branches | 90% | 100%, 98.3% | CI |

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK
with its SRAM macros in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the model self-test, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through global placement,
`signoff run --early` on the placed database, the floorplan check, the
four-state run and the scan shift simulation of the placed netlist, each
check with its failing bad input.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the
full sign-off (`build/signoff/full/`), the project's own checks on the final
database and writes the hand-off views. The stages are also targets:
`make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds`, and the
views `make views` (GDS, LEF, Liberty at ss and at ff each in a session of
its own, netlist, SPEF, SDC) under build/flow/views/. A global route that
leaves overflow stops the flow unless `ALLOW_OVERFLOW=1` is given, which turns
it into a listed miss.

The own checks are `make check-clock-tree` (insertion delay, skew and clock
slew per mode and corner), `make scan-shift`, `make four-state`,
`make hold-buffers` and `make check-floorplan`, each with a `-bad` target
that must fail on a broken input. Other targets are `make vectors`
(regenerates tests/cases/ from the model), `make bench` and `make early`.
The build folder is build/, which may be a link to a cache folder.
