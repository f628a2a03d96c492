# teds_demod

`teds_demod` is the turbo-equalizing slot demodulator of the TEDS base-station
baseband ASIC, in sky130hd at 83.3 MHz (12.0 ns). It loads a slot grid of up to
48 subcarriers by 34 symbols from the front end, then runs up to four passes of
two-branch MRC equalization, max-log demapping and decision-directed anchor
refinement, exchanging LLRs with the turbo decoder on each pass. It is one flat
level of about 66,000 cells at `CHEST_WIDTH` 10 and nine 512x32 SRAMs.

![Routed layout of run r14, cells coloured by unit](runs/layout_routed.png)

The doc/ folder holds the Slot Demodulator Datasheet (the specification), the
Interface Datasheet (ports, registers and transfer rules), the Integration
Datasheet (pins, supplies, clock entry, views and revisions), the Design
Review and the Anchor Refinement Study.

## Status

**Release 1.0** is commit e86035d (the commits after it add the records
of run r16 and rename the pass line of `make clock-gate-bad`). `make
signoff` built both revisions to GDS from a clean checkout and signed both
off (runs r15 and r16, record runs/r16_release.rst). Run r15 was `make signoff` on a clean clone of
commit f44f20d with an empty build folder, which built the base to GDS,
signed it off and was stopped in the ECO revision's first round. Run r16
was `make signoff THREADS=8 SIDE_THREADS=7` on a clean clone of commit
e86035d in the same build folder. The stamps are by content, so it reran
every stage whose inputs had changed since f44f20d (the closing ECO and
after) and every sign-off step. Both revisions came out byte for byte as
r14 and r14f (the GDS files differ only in their date records). The
sign-off command gave SIGNOFF PASS for `teds_demod` and for
`teds_demod_eco`, and each record check passed against runs/signoff.csv
(excerpts runs/r16_signoff.txt and runs/r16_eco_signoff.txt). Every own
check passed and each failed on its bad input, and the views of both
revisions were written. From the clean clone to the end, r16 took
3 h 05 min at 8 and 7 threads (18:32 to 21:36).

Closed in release 1.0: the base revision and the ECO revision, both
signed off; the ECO within its touch budget (1.49% of the base's cells);
the views of both revisions and the Integration Datasheet; the report
excerpts in runs/; `make signoff` from a clean checkout.

Open in release 1.0, each a listed miss with its figure in signoff/pending
or in record r16, section 7:
- Global route leaves 37 units of overflow at the macros' data-pin edges,
  which the detailed router clears.
- The clean build ran as two runs, r15 and r16, in one build folder. No
  single uninterrupted run from an empty folder has been made; from r15's
  and r16's times it would take about 6 h 10 min.
- The rtl check rests 14 of 13,214 compare points on random cycles.
  Mutant survivors 9 and 10 (the pipeline clock gate held open, a power
  fault only) escape the bench; the project's clock-gate check fails on
  the same two faults planted in the RTL (`make clock-gate-bad`).
- The base's load_slew15654/X reads 1.493 ns, against its 1.5 ns limit.
- The ECO stages' own hold reading loads both corners in one session
  (s_axi_rdata[29] SCD -0.605 ns). Sign-off times one corner per session,
  and hold passes there.

The base revision is **signed off**: run r14 ends SIGNOFF PASS for
`teds_demod` (29 checks pass; record runs/r14_closing_eco.rst, excerpt
runs/r14_signoff.txt, figures in runs/signoff.csv). RTL is frozen at
commit 45713c4; its one change since, putting the grid RAM capture
registers on the free clock, has the reason of review finding R11 (commit
9b775c4).

Run r14 takes r13's route repair database (the revised outline, 45%
starting utilization over every instance, die 3,295.9 by 2,090.1 um, the
soft blockage north of the centre pair, the route repair's route of every
net) through the finish stage and the new closing ECO: the ECO revision's
two stages run with the base's own limits, which repaired r13's last misses
on the routed database (setup -0.059 ns, 3 SRAM data-out pins over their
capacitance, 2 antenna nets) by touching 33 cells and routing their 66
nets again. Each SRAM output over 80% of its 27.56 fF gets a buffer at the
pin, since a route round the neighbouring pins' wires had laid 250 um of
wire on the anchor RAM's dout1[0]. The sign-off run in both modes at ss, ff
and tt gives setup +0.097 ns, hold +0.036 ns, no pin over a slew or
capacitance limit, no antenna net, and DRC, LVS, IR drop, function,
equivalence and rtl on the final netlist pass. The own checks on r14 pass.

The ECO revision is **signed off**: run r14f ends SIGNOFF PASS for
`teds_demod_eco` (30 checks pass; record runs/r15_clean_build.rst,
excerpt runs/r14f_eco_signoff.txt, touched instances in
runs/r14f_eco_touch.txt, figures in runs/signoff.csv). It is built on
r14's routed database in two ECO rounds: the first repairs at a 20% margin
on the repair's estimate, with the SRAM outputs over 80% of their
capacitance buffered at the pin, and a buf_8 at the pin of each net over
the repair target whose driver is the largest of its family (9 nets); the
second repairs at 5% on the first round's extracted wires (14 cells). Each
routes only its touched nets. Sign-off gives no pin over the 1.0 ns
transition cap, setup +0.062 ns and hold +0.015 ns with 60 ps of hold
uncertainty in both modes at every corner, antenna, clocks, frozen design,
DRC and LVS pass; the touch check counts 1,089 of 73,116 base cells
(1.49%, limit 2%). Run r14e, the same ECO without the largest-driver
buffers, had left 2 pins at 1.006 ns (record r14, section 6).

Every miss is in signoff/pending with its figure and cause, and every run
in the Run Table of runs/.

The table gives each target against the measured result. Runs r14 (base)
and r14f (ECO) made the signed databases; run r16, `make signoff` at
commit e86035d, rebuilt both byte for byte and its sign-off runs gave the
same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Pass length, 150 kHz, anchor update included | 4,000 cycles | 3,583 cycles | bench `workload` (r14 and r16, sign-off bench) |
| LLR latency from grid read issue | 10 cycles | 10 cycles | bench `workload` (r14 and r16, sign-off bench) |
| Cells (scan netlist) | about 36,000 planned, 72,000 ceiling | 66,659 | r14, r16 |
| Starting utilization | 45% (all instances over the core) | 45.00% | r12, floorplan check |
| Die area, aspect | 6.65 to 7.05 mm2, 1.5 to 1.7 | 6.889 mm2, 1.58 | r14, r16, sign-off goals |
| Global routing | no overflow | 37 units at macro pin edges, cleared by the detailed router | r12 |
| Detailed route | no violation | 0 after 13 passes (r12); route repair 0 after 14 passes (r13); closing ECO 0 after 7 passes and two antenna rounds (r14) | r12, r13, r14 |
| Setup WNS at ss, signed off | 0 ns | +0.097 ns | r14, r16 |
| Setup at ss after global route | within about 0.6 ns | -0.172 ns | r12 |
| Hold, every mode and corner | 0 ns | +0.036 ns | r14, r16 |
| Slew and capacitance | Liberty and 1.5 ns | no pin over | r14, r16 |
| Antenna | no violation | 0 nets | r14, r16 |
| DRC, LVS, IR drop | clean, clean, 3% per rail | pass, pass, pass | r14, r16 |
| Insertion delay, skew at ss, routed | 3.5 ns, 0.6 ns | 3.455 ns, 0.573 ns (own check) | r14, r16 |
| Clock-pin slew at tt, port registers about mean | 150 ps, 500 ps | 141.4 ps (sign-off; own check 141 ps), 263 ps at ss | r14, r16 |
| Hold buffers | under 8% of cell area | 0.44% | r14, r16 |
| Scan shift, final netlist | every chain | 8 chains of 517 to 518 flops | r14, r16 |
| Coverage, lines and branches | 90% | 100%, 99.7% | 16b3ab1 |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 16b3ab1 |
| `make signoff`, clean checkout | both revisions to GDS, SIGNOFF PASS, own checks pass | both SIGNOFF PASS, every own check passes, the databases of r14 and r14f byte for byte | r15 (f44f20d) and r16 (e86035d) |
| ECO revision | SIGNOFF PASS, touches at most 2% | SIGNOFF PASS (r16: 31 pass, the record check among them): no pin over 1.0 ns, setup +0.062 ns, hold +0.015 ns at 60 ps, DRC and LVS pass; 1.49% touched (goal reads 1.77%) | r14f, r16 |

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
four-state run with the idle clock-gate check and the scan shift simulation
of the placed netlist, each check with its failing bad input.

CI places without the placer's timing-driven passes
(`PLACE_TIMING_DRIVEN=0`), since none of its checks judges timing on that
database; the full flow keeps them, and the choice is part of the stage's
stamp.

`make signoff` rebuilds both revisions from a clean checkout to GDS, runs the
full sign-off of each (`build/signoff/full/`, `build/signoff/eco/`), the
project's own checks on both final databases and writes the views of both.
Once the base is at GDS it runs two lanes side by side: the base's sign-off,
own checks and views beside the two ECO rounds, then the ECO's own checks
and views beside its sign-off. The side lane takes `SIDE_THREADS` cores and
writes to build/logs/; on 15 cores, `make signoff THREADS=8 SIDE_THREADS=7`.
The stages are also targets: `make synth`, `floorplan`, `place`, `cts`,
`route`, `final`, `gds`, and the views `make views` (GDS, LEF, Liberty at ss
and at ff each in a session of its own, netlist, SPEF per corner, and a
stand-alone SDC per mode) under build/flow/views/. The route repair
stage (`make -C flow route-repair`) sits between the detailed route and
the finish stage, and the shift-mode hold stage between the global and the
detailed route (record r12). The finish stage writes fill and its views to
build/flow/finish/; the closing ECO then fixes the base's last violations
on that routed database with the ECO revision's two stages run at the
base's own limits (`make -C flow close`, then `final`: repair, the touched
nets routed again, fill and the final views; record r14). Global route passes up to 60 units
of overflow at macro pin edges as a listed miss and stops above that,
unless `ALLOW_OVERFLOW=1` is given.

The ECO revision (60 ps hold uncertainty, 1.0 ns transition) is built from
the routed base by `make eco` into build/eco/ in two stages (flow/eco.tcl
writes eco_repaired.odb and the touched nets' guides, flow/eco_route.tcl
routes those nets and writes final.odb), with `make eco-gds`,
`make eco-checks` (the touch check, every touched instance at most 2%, and
the clock-tree, hold-buffer and scan-shift checks on the ECO),
`make eco-views` and `make signoff-eco` (signoff/teds_demod_eco.toml).

The own checks are `make check-clock-tree` (insertion delay, skew, clock
slew, clock-pin slew at tt and port-register arrivals per mode and corner),
`make scan-shift`, `make four-state` (which also holds the pipeline clock
gate closed while idle), `make hold-buffers`, `make check-floorplan` and
`make eco-touch`, each with a `-bad` target that must fail on a broken input
(`make clock-gate-bad` for the gate). Other targets are `make vectors`
(regenerates tests/cases/ from the model), `make bench`, `make early` and
`make layout-png` / `make layout-png-routed` (the pictures in runs/).
The build folder is build/, which may be a link to a cache folder.
