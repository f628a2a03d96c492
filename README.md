# teds_demod

`teds_demod` is the turbo-equalizing slot demodulator of the TEDS base-station
baseband ASIC, in sky130hd at 83.3 MHz (12.0 ns). It loads a slot grid of up to
48 subcarriers by 34 symbols from the front end, then runs up to four passes of
two-branch MRC equalization, max-log demapping and decision-directed anchor
refinement, exchanging LLRs with the turbo decoder on each pass. It is one flat
level of about 52,000 cells at `CHEST_WIDTH` 10 (51,701 after synthesis, run
r31) and nine 512x32 SRAMs.

![Routed layout of run r31 (base), cells coloured by unit](runs/layout_routed.png)

## Targets and results

The table gives each target against the measured result of both revisions
of main, laid out by run r31 (record r31): `make signoff` of commit
d0d4d15 from an empty build folder, uninterrupted, the base `teds_demod`
and the ECO revision `teds_demod_eco` on it, both signed off with the
release bars (`--release`). A row gives the run that measured it, from the
sign-off reports or from the own check that the row names. Timing covers
the func and shift modes at ss, tt and ff. A port row gives the worst
setup and hold slack of the interface's port paths, with the budget as
input or output delay, over both modes and every corner. Power and IR
drop are estimates, because the SRAM's power comes only from its Liberty
view and the 4 mW per macro of the specification. A **miss** is listed in
signoff/pending with its cause. Release 1.1's figures (runs r17, r19 and
r20) are in the README of commit c4d26b3.

| Target | Limit | Base `teds_demod` | ECO `teds_demod_eco` | Run |
|---|---|---|---|---|
| Pass length, 150 kHz, anchor update included | 4,000 cycles | 3,583 cycles | 3,583 cycles | r31, bench `workload` |
| LLR latency from grid read issue | 10 cycles | 10 cycles | 10 cycles | r31, bench `workload` |
| Cells (synthesized netlist) | about 66,000 planned after the first synthesis (record r01), 72,000 ceiling | 51,701 | 51,701 (the same netlist) | r31 |
| Starting utilization | 45% (all instances over the core) | 44.97% | 44.97% (the same outline) | r31, floorplan check |
| Die area, aspect | 6.65 to 7.05 mm2, 1.5 to 1.7 | 6.727 mm2, 1.59 | 6.727 mm2, 1.59 | r31, sign-off goals |
| Global routing | no overflow | **miss**: 30 units (shift-mode stage), cleared by the detailed router | not read | r31 |
| Detailed route | no violation | 0 violations | 0 violations | r31 |
| Setup at ss after global route | within about 0.6 ns | -0.073 ns | not applicable | r31 |
| Setup WNS at ss | 0 ns | +0.283 ns | +0.263 ns | r31 |
| Hold WNS, every mode and corner | 0 ns, with 40 ps (base) or 60 ps (ECO) of uncertainty | +0.005 ns | +0.015 ns | r31 |
| Port budget `fe_` | 4.8 ns | setup +2.820 ns, hold +0.040 ns | setup +2.808 ns, hold +0.022 ns | r31 |
| Port budget `llr_` | 4.2 ns | setup +1.474 ns, hold +0.384 ns | setup +1.970 ns, hold +0.263 ns | r31 |
| Port budget `apri_` | 4.2 ns | setup +2.429 ns, hold +0.050 ns | setup +2.439 ns, hold +0.024 ns | r31 |
| Port budget `s_axi_` | 12.0 ns (against `aclk` in func) | setup +9.399 ns, hold +0.173 ns | setup +9.398 ns, hold +0.154 ns | r31 |
| Port budget `irq` | 12.0 ns (against `aclk` in func) | setup +10.546 ns, hold +0.256 ns | setup +10.548 ns, hold +0.235 ns | r31 |
| Port budget `aclk_phase` | 6.0 ns | setup +3.946 ns, hold +0.271 ns | setup +3.938 ns, hold +0.253 ns | r31 |
| Port budget `scan_` | 20.0 ns in shift, 6.0 ns in func | setup +2.541 ns, hold +0.141 ns | setup +2.536 ns, hold +0.123 ns | r31 |
| Transition | Liberty and 1.5 ns (base), 1.0 ns on every net (ECO) | 0 pins over; clock tree nets at most 0.649 ns at ss | 0 pins over; clock tree nets at most 0.649 ns at ss | r31, sign-off and own check |
| Capacitance | Liberty | 0 pins over | 0 pins over | r31 |
| Antenna | no violation | 0 nets | 0 nets | r31 |
| Well taps | 15 um (kit rule) | pass | pass | r31 |
| Static IR drop (estimate) | 3% per rail | 0.047% (0.837 mV), worst rail | 0.046% (0.835 mV), worst rail | r31 |
| DRC | no marker | 0 markers (SRAM interiors and density not checked) | 0 markers (the same exclusions) | r31 |
| LVS | match | pass | pass | r31 |
| Power at the workload, func at tt (estimate) | 104.0 mW (goal of release 2.0) | 94.75 mW | 95.08 mW | r31 |
| Insertion delay, skew at ss, routed | 3.5 ns, 0.6 ns | 2.998 ns, 0.515 ns | 2.988 ns, 0.506 ns | r31, own check |
| Clock-pin slew at tt, port registers about their mean | 150 ps, 500 ps | 147.5 ps, 282 ps | 146.9 ps, 287 ps | r31 |
| Hold buffers | under 8% of cell area | 0.20% | 0.21% | r31, own check |
| Scan shift, final netlist | every chain | 8 chains of 494 to 495 flops | 8 chains of 494 to 495 flops | r31, own check |
| Coverage, lines and branches | 90% | 99.3%, 98.9% | 99.3%, 98.9% (same RTL) | r31 |
| Mutants, all and control | 26 of 30, 14 of 20 | 100%, 100% | 100%, 100% (same RTL) | r31 |
| Instances touched by the ECO | at most 2%, moves of at most 10 sites and one row, none removed | not applicable | 806 of 59,714 base cells, 1.35% (the sign-off goal reads 1.68%); largest move 10 sites and one row; none removed | r31, own check and sign-off goals |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars (`--release`, 30 passed) | SIGNOFF PASS with the release bars (`--release`, 31 passed) | r31 |
| `make signoff`, clean checkout | both revisions to GDS, SIGNOFF PASS, own checks pass | to GDS in 1 h 29 min; SIGNOFF PASS; own checks pass | to GDS; SIGNOFF PASS; own checks pass; whole target 2 h 38 min | r31 |

## Status

**Main's layout is signed off** by run r31 (record r31), `make signoff`
of commit d0d4d15 from an empty build folder: both revisions reach SIGNOFF
PASS with the release bars, and every own check passes. Release 1.1 (commit 320d48d)
is the last release; its figures, Integration Datasheet and report excerpts
(runs/r17_base_reports.txt, runs/r19_eco_reports.txt) are those of commit
c4d26b3. Main holds the anchor refinement mend, the ECO move bound and the
power gates on top of it:
- **Anchor refinement.** The residual sums take the hard symbol, the Gray
  level that the LLR signs decide, weighted by the smallest soft bit, in
  place of the soft level, which weak LLRs shrink and which moved exact
  anchors (Slot Demodulator Datasheet, 3.6 to 3.8; Design Review, S1).
  The extra bench `weak_apri_tb` (three static slots with correct uploads
  of magnitude 1 or 2) requires passes 3 and 4 to stay within 1% of the
  slot's decisions of pass 1. The former rule fails it, and main passes
  it. The synthesized netlist falls from 65,579 to 51,701 cells.
- **ECO move bound.** A resized or moved cell of the base ends at most 10
  sites and one row from its base place, and no base cell is removed
  (Integration Datasheet, section 9).
- **Power gates** (the power recovery, whose release is deferred): a clock
  gate on each of the eleven SRAM ports and the `u_update_gate` and
  `u_pilot_gate` register gates, with the SRAM clock-stop check and the
  idle check of every power gate (Design Review, P1 and P2; records r22 to
  r24).

The outline is 3273.82 by 2054.72 um (6.727 mm2, aspect 1.59), sized at
45% starting utilization (record r26). Rows are cut one routing cell above
and below each macro, and the tap stage then gives each row a tap wherever
the cut leaves it beyond 14 um of a tap along one of its wells. The clock
trunk runs in stages 1.5 mm apart; a stage's input net carries only the
trunk buffer to the next stage and the stage's branch buffers, each of
which drives up to eight taps (Slot Demodulator Datasheet, 9.4). The
routed antenna repair moves a net's long runs two layers up where its
diode did not protect the gate. The closing ECO levels the clock taps
again on the extracted wires, swapping or adding delay cells; the ECO
rounds, whose netlist is frozen, only swap them, and they mend the nets
still over their transition target after legalization with new cells
only. The shift-mode hold stage routes its repaired placement in a second
session when the incremental route stops with GRT-0183, an OpenROAD fault.

In run r31 the routed tree reads 0.515 ns of skew (base) and 0.506 ns
(ECO) at ss against 0.6 ns, with 2.998 and 2.988 ns of insertion delay,
and no net of the ECO revision, clock nets included, is over 1.0 ns at any
corner or mode. The layout needs no separate ECO or metal-change script.

The sign-off coverage reads 99.3% of lines and 98.9% of branches by the
design's own bench. Not reached: the clamp of a Q correction at -4096
(rtl/anchor_est.sv, lines 461 and 462), the clamps of a new anchor at its
limits (lines 821, 822, 826 and 827), which no update of the bench's
vectors reaches, and the test-mode arm of rtl/reset_sync.sv (line 24).

Open, each with its figure in signoff/pending or in the record named:
- The one row of signoff/pending: global route overflow (30 units) cleared
  by the detailed router.
- The base's hold at ff is +0.005 ns and the register clock-pin slew at tt
  147.5 ps against 150 ps, the smallest margins of run r31 (record r31,
  sections 4 and 5).
- The rtl check rests 275 of 12,694 compare points on random cycles, and
  19 registers behind its `[[retimed]]` list never changed in them
  (record r27, section 4; the sign-off of run r31 reads the same).
- Every hold repair reads one corner a session; r31's base holds 0.20% of
  its cell area in hold buffers.

## Documents

The doc/ folder holds the Slot Demodulator Datasheet (the specification), the
Interface Datasheet (ports, registers and transfer rules), the Integration
Datasheet (pins, supplies, clock entry, views and revisions), the Design
Review and the Anchor Refinement Study.

## Building and testing

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A PDK
with its SRAM macros in `$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs the model self-test, the sign-off command's lock, design, bench,
coverage and mutant checks (coverage and mutants also run the extra bench
`weak_apri_tb`), the flow through global placement,
`signoff run --early` on the placed database, the floorplan check, the
four-state run with the idle clock-gate check, the SRAM clock-stop check
and the scan shift simulation of the placed netlist, each check with its
failing bad input.

CI places without the placer's timing-driven passes
(`PLACE_TIMING_DRIVEN=0`), since none of its checks judges timing on that
database; the full flow keeps them, and the choice is part of the stage's
stamp.

`make signoff` rebuilds both revisions from a clean checkout to GDS, runs the
full sign-off of each (`build/signoff/full/`, `build/signoff/eco/`), the
project's own checks on both final databases and writes the views of both.
The base's stages up to GDS take `GDS_THREADS` cores. Once the base is at
GDS it runs two lanes side by side: the base's sign-off, own checks and
views beside the two ECO rounds, then the ECO's own checks and views beside
its sign-off. The side lane takes `SIDE_THREADS` cores and writes to
build/logs/; on 15 cores, `make signoff THREADS=8 SIDE_THREADS=7
GDS_THREADS=15`; the whole target then took 2 h 38 min in run r31 (record r31). Both sign-off runs take the release bars (`--release`),
under which nothing may be open and the figures must match
runs/signoff.csv. `RELEASE_FLAGS=--record` runs them with `--record`
instead, which renews that file after a change that moves the figures.
The finish stage and both ECO stages time their database in each mode at
ss and ff, each in an OpenROAD session of its own (flow/timing_read.tcl),
and print a MISS line for each mode and corner that misses.
The stages are also targets: `make synth`, `floorplan`, `place`, `cts`,
`route`, `final`, `gds`, and the views `make views` (GDS, LEF, Liberty at ss
and at ff each in a session of its own, netlist, SPEF per corner, and a
stand-alone SDC per mode) under build/flow/views/. The route repair
stage (`make -C flow route-repair`) sits between the detailed route and
the finish stage, and the shift-mode hold stage between the global and the
detailed route (record r12). The finish stage writes fill and its views to
build/flow/finish/. The closing ECO then repairs the base on that routed
database with the ECO revision's two stages at the base's own limits
(`make -C flow close`, then `final`, which route the touched nets again and
write fill and the final views, record r14). Global route passes up to 60
units of overflow at macro pin edges as a listed miss and stops above that,
unless `ALLOW_OVERFLOW=1` is given.

The ECO revision (60 ps hold uncertainty, 1.0 ns transition) is built from
the routed base by `make eco` into build/eco/ in two stages (flow/eco.tcl
writes eco_repaired.odb and the touched nets' guides, flow/eco_route.tcl
routes those nets and writes final.odb), with `make eco-gds`,
`make eco-checks` (the touch check, every touched instance at most 2%, no
base cell removed and none moved beyond 10 sites or one row, with a bad
input for each, and the clock-tree, hold-buffer and scan-shift checks on
the ECO),
`make eco-views` and `make signoff-eco` (signoff/teds_demod_eco.toml).

The own checks are `make check-clock-tree` (insertion delay, skew, clock
slew, clock-pin slew at tt and port-register arrivals per mode and corner,
failing where an extracted clock net was not read back, which
`make check-clock-tree-wires-bad` plants on the final database),
`make scan-shift`, `make four-state` (which also holds every power clock
gate closed while the core is idle), `make sram-clock-stop` (the locked
testbench's workload and reset runs with a monitor on every SRAM port: each
stop of a port clock follows an edge that sampled the port deselected, every
selected edge is clocked and no idle edge passes), `make hold-buffers`,
`make check-floorplan` and `make eco-touch`, each with a `-bad` target that
must fail on a broken input (`make clock-gate-bad` for the gates).
`make power-breakdown` splits a sign-off run's power by unit, group, SRAM
port and register bank (`POWER_RUN`, default build/signoff/full), and fails
where the instances do not sum to the run's figure. Other targets are
`make vectors` (regenerates tests/cases/ from the model), `make bench`,
`make early` and `make layout-png` / `make layout-png-routed` (the pictures
in runs/).
The build folder is build/, which may be a link to a cache folder.
