# teds_demod

`teds_demod` is the turbo-equalizing slot demodulator of the TEDS base-station
baseband ASIC, in sky130hd at 83.3 MHz (12.0 ns). It loads a slot grid of up to
48 subcarriers by 34 symbols from the front end, then runs up to four passes of
two-branch MRC equalization, max-log demapping and decision-directed anchor
refinement, exchanging LLRs with the turbo decoder on each pass. It is one flat
level of about 66,000 cells at `CHEST_WIDTH` 10 and nine 512x32 SRAMs.

![Routed layout of run r17 (base), cells coloured by unit](runs/layout_routed.png)

## Targets and results

The table gives each target against the measured result of both revisions
of release 1.1. Run r20, `make signoff` of commit 320d48d from an empty
build folder in one piece, built them: its base `teds_demod` is run r17's
byte for byte and its ECO revision `teds_demod_eco` is run r19's (the two
ECO rounds of commit 5933fe1 on r17's
base). A row gives the run that measured it, from the sign-off reports or
from the own check that the row names. Timing covers the func and shift
modes at ss, tt and ff. A port row gives the worst setup and hold slack of
the interface's port paths, with the budget as input or output delay, over
both modes and every corner, as the timer lists the worst path to each
endpoint. Power and IR drop are estimates, because the SRAM's power comes
only from its Liberty view and the 4 mW per macro of the specification.
Release 1.0's figures (runs r14, r14f and r16) are in the README of commit
d76134b.

| Target | Limit | Base `teds_demod` | ECO `teds_demod_eco` | Run |
|---|---|---|---|---|
| Pass length, 150 kHz, anchor update included | 4,000 cycles | 3,583 cycles | 3,583 cycles | bench `workload` (sign-off bench, r17 and r19) |
| LLR latency from grid read issue | 10 cycles | 10 cycles | 10 cycles | bench `workload` (sign-off bench, r17 and r19) |
| Cells (scan netlist) | about 66,000 planned after the first synthesis (record r01), 72,000 ceiling | 66,659 | 66,659 (the same synthesized netlist) | r17 |
| Starting utilization | 45% (all instances over the core) | 44.97% | 44.97% (outline frozen) | r17, floorplan check |
| Die area, aspect | 6.65 to 7.05 mm2, 1.5 to 1.7 | 6.889 mm2, 1.58 | 6.889 mm2, 1.58 | r17 and r19, sign-off goals |
| Global routing | no overflow | 37 units at macro pin edges, cleared by the detailed router | not read | r17 |
| Detailed route | no violation | 0 violations, 0 shorts, 0 of 70,051 nets open | 0 violations, 0 shorts, 0 of 70,133 nets open | r17, r19 |
| Setup at ss after global route | within about 0.6 ns | -0.172 ns | not applicable (ECO on the routed base) | r17 |
| Setup WNS at ss | 0 ns | +0.101 ns | +0.138 ns | r17, r19 |
| Hold WNS, every mode and corner | 0 ns, with 40 ps (base) or 60 ps (ECO) of uncertainty | +0.035 ns | +0.015 ns | r17, r19 |
| Port budget `fe_` | 4.8 ns | setup +2.903 ns, hold +0.171 ns | setup +2.891 ns, hold +0.148 ns | r17, r19 |
| Port budget `llr_` | 4.2 ns | setup +1.607 ns, hold +0.330 ns | setup +1.505 ns, hold +0.324 ns | r17, r19 |
| Port budget `apri_` | 4.2 ns | setup +1.799 ns, hold +0.071 ns | setup +1.752 ns, hold +0.054 ns | r17, r19 |
| Port budget `s_axi_` | 12.0 ns (against `aclk` in func) | setup +9.490 ns, hold +0.076 ns | setup +9.490 ns, hold +0.057 ns | r17, r19 |
| Port budget `irq` | 12.0 ns (against `aclk` in func) | setup +10.457 ns, hold +0.281 ns | setup +10.457 ns, hold +0.261 ns | r17, r19 |
| Port budget `aclk_phase` | 6.0 ns | setup +4.048 ns, hold +0.184 ns | setup +4.051 ns, hold +0.161 ns | r17, r19 |
| Port budget `scan_` | 20.0 ns in shift, 6.0 ns in func | setup +1.508 ns, hold +0.134 ns (both in func) | setup +1.504 ns, hold +0.111 ns (both in func) | r17, r19 |
| Transition | Liberty and 1.5 ns (base), 1.0 ns on every net (ECO) | 0 pins over; worst u_grid_ram3 web0, 1.48 ns at ss | 0 pins over; worst _079629_ A1, 0.95 ns at ss | r17, r19 (sign-off); worst pin from flow/timing_read.tcl on the same databases |
| Capacitance | Liberty | 0 pins over, least margin at u_anchor_ram dout1[16] (21.96 of 27.56 fF) | 0 pins over, least margin at u_apri_ram2 dout0[2] (21.70 of 27.56 fF) | r17, r19 |
| Antenna | no violation | 0 nets | 0 nets | r17, r19 |
| Static IR drop (estimate) | 3% per rail | VDD 0.044% (0.800 mV), VSS 0.042% (0.751 mV) | VDD 0.044% (0.799 mV), VSS 0.042% (0.750 mV) | r17, r19 |
| DRC | no marker | 0 markers from 236 KLayout rules (SRAM interiors and density not checked) | 0 markers from 236 KLayout rules (the same exclusions) | r17, r19 |
| LVS | match | pass (439,672 instances, 70,880 nets and 240 ports compared, 0 opens, 0 shorts) | pass (439,715 instances, 70,962 nets and 240 ports compared, 0 opens, 0 shorts) | r17, r19 |
| Power at the workload, func at tt (estimate) | none set | 118.33 mW (SRAMs 61.53, combinational 26.44, sequential 17.61, clock 12.75) | 118.69 mW (SRAMs 61.53, combinational 26.84, sequential 17.55, clock 12.77) | r17, r19 |
| Insertion delay, skew at ss, routed | 3.5 ns, 0.6 ns | 3.457 ns, 0.577 ns (own check) | 3.470 ns, 0.574 ns (own check) | r17, r19 |
| Clock-pin slew at tt, port registers about their mean | 150 ps, 500 ps | 141.9 ps, 215 ps at ss (own check 142 ps, 268 ps) | 141.3 ps, 218 ps at ss (own check 141 ps, 268 ps) | r17, r19 |
| Hold buffers | under 8% of cell area | 0.44% | 0.43% | r17, r19, own check |
| Scan shift, final netlist | every chain | 8 chains of 517 to 518 flops | 8 chains of 517 to 518 flops | r17, r19, own check |
| Coverage, lines and branches | 90% | 100%, 99.7% | 100%, 99.7% (same RTL) | r17, r19 |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 (same RTL) | r17, r19 |
| Instances touched by the ECO | at most 2% | not applicable | 1,068 of 73,115 base cells, 1.46% (the sign-off goal reads 1.77%) | r19, own check and sign-off goals |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass with the release bars (`--release`); 29 with `--record` | SIGNOFF PASS, 31 checks pass with the release bars (`--release`); 30 with `--record` | r20; r17, r19 |
| `make signoff`, clean checkout | both revisions to GDS, SIGNOFF PASS, own checks pass | one run from an empty folder, 5 h 34 min: SIGNOFF PASS and every own check, views written | the same run: SIGNOFF PASS and every own check, views written | r20 |

## Status

**Release 2.0** (power recovery) is in progress and **not signed off**, so
release 1.1 remains the signed release, and the table above and the
Integration Datasheet describe release 1.1. Release 2.0 gates the clock of
every SRAM port and of the anchor update and pilot sample registers, to
bring the workload's power from 118.33 mW to at most 104.0 mW (a goal in
both sign-off configurations), and repairs hold with one corner loaded a
session. Done so far:
- the power breakdown of release 1.1 by unit, group, SRAM port and
  register bank (record r22)
- the RTL: a clock gate on each of the eleven SRAM ports, enabled by the
  select of the coming or previous edge or the core reset, and the
  `u_update_gate` and `u_pilot_gate` register gates; the sign-off bench,
  coverage and mutants pass (29 of 30 mutants caught)
- the SRAM clock-stop check and the idle check of every power gate, each
  failing on its bad patches (Design Review, finding P1)
- the outline frozen at release 1.1's, the trial tree at placement within
  3.5 ns and 0.6 ns at every corner and mode (3.482 ns, 0.473 ns at ss),
  gate enable timing, and the global route (record r23)
- the power of the gated base after its detailed route: 100.64 mW against
  the goal of 104.0 mW, from the sign-off command's power check alone
  (record r24, an estimate, as every power figure here)

Hold is now repaired with one corner loaded a session in every stage
that repairs hold (tree, global route, shift-mode hold, route repair,
closing ECO and ECO rounds). On release 1.1's netlist the base then
holds 84 hold buffers instead of 201, with hold at ff +0.038 ns and setup
at ss +0.035 ns after the closing ECO (record r25). That closed base
fails the clock tree check at 3.511 ns of insertion delay (limit 3.5 ns)
and 0.748 ns of skew (limit 0.6 ns), has six pins over their capacitance
limit at ss, which were not traced, and its ECO revision's second round
stopped with a segmentation fault in the router under a cell resize
(release 1.1's own ECO script stops the same way on that database). On
the gated netlist
the tree stage inserts 36 and keeps setup at +0.048 ns, where the
two-corner reading left -0.177 ns. No full run of the flow as it now
stands has been made.

Open for release 2.0: the routed tree, which read 3.559 ns and 0.655 ns
of skew at ss after the detailed route (record r24; a trim of late delay
cells in the route repair stage made it worse and was withdrawn); the full
base and its sign-off; the ECO revision on the new base; and the release
run. On the gated RTL the sign-off coverage reads
99.6% of lines and 99.2% of branches (100% and 99.7% before): the
branches that clamp a new anchor at its negative limit (rtl/anchor_est.sv,
lines 819, 820, 824 and 825) were reached only by the update datapath
computing on every cycle's sums, which the update gate now stops, and no
update of the bench's vectors reaches that limit.

**Release 1.1** is commit 320d48d, and both of its revisions are **signed
off**. Run r20, `make signoff THREADS=8 SIDE_THREADS=7 GDS_THREADS=15` on a
clean checkout of that commit with an empty build folder, built both
revisions to GDS in one uninterrupted run of 5 h 34 min. Both sign-off runs
took the release bars and gave SIGNOFF PASS for `teds_demod` (30 checks)
and `teds_demod_eco` (31 checks), every own check passed and failed on its
bad input, and the views of both were written (record r20, excerpt
runs/r20_signoff.txt). The databases are runs r17's and r19's byte for
byte, so the Integration Datasheet and the report excerpts
runs/r17_base_reports.txt and runs/r19_eco_reports.txt describe them.
RTL is frozen at commit 45713c4. Its one change since, which puts the grid
RAM capture registers on the free clock (commit 9b775c4), answers Design
Review finding R11.

Closed in release 1.1 (records r17, r18 and r20):
- the stages' timing read, one mode and corner a session, which gives the
  sign-off command's setup and hold slack in every mode and corner of the
  signed databases
- routed wires kept through every incremental route, with no DRT-1010 stop
  in any route since, and up to three antenna rounds in the ECO route
- `make signoff` with the release bars (`RELEASE_FLAGS`, default
  `--release`) and `GDS_THREADS` for the stages up to the base's GDS
- the Integration Datasheet, the report excerpts and this README on the
  signed databases, and flow comments without run history
- one uninterrupted `make signoff` from an empty folder (run r20)
- the ECO within its touch budget, 1,068 of 73,115 base cells (1.46%),
  with the touched instances listed in runs/r20_eco_touch.txt

**Release 1.0** is commit e86035d (runs r15 and r16, record r16). The
README and Integration Datasheet that describe its databases are those of
commit d76134b, and its report excerpts are runs/r16_base_reports.txt and
runs/r16_eco_reports.txt.

Closed in release 1.0:
- the base revision (run r14, record r14) and the ECO revision (run r14f,
  record r15), both signed off
- the ECO within its touch budget, with the touched instances listed in
  runs/r14f_eco_touch.txt
- the views of both revisions and the Integration Datasheet
- the report excerpts in runs/

Open, each with its figure in signoff/pending or in the record named:
- Global route leaves 37 units of overflow at the macros' data-pin edges,
  which the detailed router clears (signoff/pending).
- The rtl check rests 14 of 13,214 compare points on random cycles (record
  r16, section 7).
- Mutant survivors 9 and 10 hold the pipeline clock gate open, a power fault
  only, and escape the bench. The clock-gate check fails on both
  (`make clock-gate-bad`, record r16, section 7).
- The base's worst transition is 1.48 ns at u_grid_ram3 web0 at ss,
  against its 1.5 ns limit (flow/timing_read.tcl on r17's base).
- Every hold repair of the flow loads both corners in one session, in
  which the generated AXI clock takes the slow corner's source latency at
  ff (record r17, section 2). 85 of the 201 hold buffers of both revisions
  (851 um2, on `aclk` paths from the tree and global route stages) are
  spare with one corner a session, and the worst path from `aclk` into
  `clk` reads 21 ps optimistic there (record r21).

- The routed tree misses its 3.5 ns and 0.6 ns at ss in the flow as it
  stands: 3.559 ns and 0.655 ns after the gated netlist's detailed route
  (record r24), 3.511 ns and 0.748 ns on r25's closed base. The taps are
  levelled on global-route estimates (signoff/pending, clock_tree_routed).
- r25's closing ECO leaves six pins over their capacitance limit at ss,
  not traced (signoff/pending, capacitance_close).
- The ECO revision's second round on r25's base stops with a segmentation
  fault in OpenROAD's router under a cell resize (signoff/pending,
  eco_round2_fault).

Every miss is in signoff/pending or in the record named, with its figure
and cause, and every run is in the Run Table of runs/.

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
coverage and mutant checks, the flow through global placement,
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
GDS_THREADS=15`; the whole target then took 5 h 34 min in run r20 (record r20). Both sign-off runs take the release bars (`--release`),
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
`make eco-checks` (the touch check, every touched instance at most 2%, and
the clock-tree, hold-buffer and scan-shift checks on the ECO),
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
