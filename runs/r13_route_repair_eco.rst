.. ===========================================================================
.. r13_route_repair_eco.rst : route repair and ECO route on the r12 base
.. ===========================================================================

==================================================
r13: Route Repair Rerun and the ECO Route
==================================================

1. Runs
=======

Run r13 restarts from the detailed route of r12 (the database of r12a and
r12b) and runs the route repair, finish and GDS stages again with the
changes of section 2 (commits d5c6b47 and c2a1681), at 10 threads.

Trial e13 runs the two ECO stages of section 3 on r12a's final database as
the base, at 4 threads, beside r13. It tests the ECO route; r12a is not the
base of record.

2. Route Repair
===============

Parasitics of changed nets. The route repair stage of r12b read the
extracted SPEF with no estimate behind it. The resizer then timed every net
that repair_design or repair_timing changed on its pin loads alone
(EST-0027, "no estimated parasitics. Using wire load models"): the chain of
wire buffers that repair_design placed on the slew miss of r12a went out at
2.46 ns of slew and 133 fF after the route. The stage now estimates every
net from its placement and reads the SPEF over the estimate. The estimate
comes after the split of the gate copies, because the estimator stops on a
net made in the database after it (EST-0104, seen once in r13's first
start). A test on r12's routed database showed the difference: with the
SPEF alone the unannotated drivers went from 1,129 (tie cells and unused
SRAM outputs) to 1,137 and 8 partly annotated after repair_design, with the
estimate under it they stayed at 1,129.

Setup margin. r12b reached +0.106 ns on the extracted wires before its
route and -0.103 ns after it. Setup repair in this stage now aims 0.2 ns
past zero.

Antenna diodes on the new wires. r12b placed 427 diodes on the wires of
the detailed route and then routed every net again, which left 87 antenna
nets on the new wires. After the route, up to two rounds of diodes now
follow on the new wires, with no margin. A net that gets a diode loses its
wire and is routed from its guides; every other wire and guide is kept, so
the router resumes rather than starting over. The database before those
rounds is kept as 5_3_route_repair_rerouted.odb.

3. ECO Route
============

The incremental global route of the ECO gave touched nets guides that went
round by millimetres (record r12, section 7). A trial on r12's routed
database moved 191 cells by 13.8 um and routed their 561 nets again with
the base's layer adjustments. The next table gives the guides of those
nets (sum of the lengths of the guide boxes) against their half-perimeter
of 43.4 mm; in the base the same nets had guides about 1.12 times their
half-perimeter.

.. table:: Incremental global route of 561 nets on r12's routed database

   ================================================  ===============
   Case                                              Guides, mm
   ================================================  ===============
   Wires and guides present                          72.9
   Every guide removed before the incremental start  72.9
   Every wire removed after the incremental start    72.9
   No layer adjustment                               64.5
   Non-incremental route of the 561 nets alone       62.9
   Every wire removed before the incremental start   47.9
   ================================================  ===============

The global router counts every detailed-routed wire present when it starts
as used room. On a routed database that leaves little room near the
touched pins, and the touched nets go round. The ECO is now two stages:
flow/eco.tcl repairs without an incremental route, writes the repaired
database with the touched nets unrouted and every other wire kept, then
routes every net globally on its copy in memory with no wire left and
writes the touched nets' guides; flow/eco_route.tcl puts those guides on
the touched nets and routes them, keeping every other wire and guide.

In trial e13 the 620 touched nets that the base already had took 121.5 mm
of guides against 125.6 mm in the base; one net gained more than 300 um.
The route repair stage starts its incremental route with the wires present
as well (it removes them only before the route). In r12b its new nets had
guides 1.13 times their half-perimeter and no net already in the base
gained more than 300 um, so it was left as it is; r13 is measured in
section 4.

4. Route Repair of r13
======================

The stage ran 83 minutes at 10 threads. The next table gives its steps.

.. table:: Route repair of r13 (reports/route_repair.rpt and the stage log)

   ======================================  =========================================
   Step                                    Result
   ======================================  =========================================
   Extracted timing before repair          setup -0.287 ns at ss (TNS -0.91 ns),
                                           2 slew and 4 capacitance pins
   Gate copies split                       2 (0.286 and 0.255 ns at ss, 4 of 7
                                           registers each to the new copy)
   repair_design                           214 resized, 7 buffers (239 slew and 6
                                           capacitance findings)
   Setup repair, 0.2 ns margin             -0.092 to +0.225 ns, 19 resized,
                                           2 buffers
   Hold repair, both corners               5 buffers; -0.600 ns left at
                                           u_axi_regs.s_axi_rdata[29] SCD, the
                                           both-corner reading of record r12
   Diodes on the wires before the route    428 (118 antenna nets)
   Cells touched, legalization             677 cells, 858 nets; at most 73.5 um
   Route of every signal net               clean after 14 passes (40,336, 25,276,
                                           23,165, 5,921, 1,528, ... 27, 27, 0);
                                           75 antenna nets
   Antenna round 1                         139 diodes on 75 nets; route clean
                                           after 9 passes; 11 nets
   Antenna round 2                         24 diodes on 11 nets; route clean
                                           after 5 passes; 2 nets
   Finish, extracted                       setup -0.059 ns at ss (2 endpoints),
                                           no slew pin, 3 capacitance pins
   ======================================  =========================================

Each route on the routed database found about 1,100 nets whose wires the
router could not read back (DRT-1010, zero-extension path ends) and routed
them again from their guides, as route_and_count does since record r12.
In each antenna round repair_antennas also routed its nets globally again
(GRT-0009, 75 and 11 nets) before their wires were removed. No net of
r13's database has guides more than 300 um longer than in r12a.

Against r12b the changes gained: slew pins 11 to 0, capacitance pins 7 to
3, antenna nets 87 to 2, setup -0.103 to -0.059 ns, and both gate-copy
clock nets routed. The setup and capacitance misses come from the route of
every net after the repair: the repair timed the wires of r12's route, and
the new route laid u_anchor_ram dout1[0] at 53.6 fF (its pin limit is
27.56 fF) and the two MRC paths slower than they were.

5. Sign-off of r13
==================

``signoff run signoff/teds_demod.toml -j 8 --record`` on r13 (excerpt
runs/r13_signoff.txt, 72 minutes, DRC 70 minutes of it) ends SIGNOFF FAIL
with 25 checks passing. The figures went to runs/signoff.csv.

.. table:: Sign-off of r12a and r13

   ============  ==============================  ==============================
   Check         r12a                            r13
   ============  ==============================  ==============================
   slack         setup -0.285 ns, 9 endpoints    setup -0.059 ns, 2 endpoints
                                                 (TNS -0.077 ns); hold +0.036 ns
   electrical    2 slew, 4 capacitance pins      0 slew, 3 capacitance pins
                                                 (SRAM data-out, 53.6 fF for
                                                 27.56)
   antenna       101 nets                        2 nets
   clocks        fail, 165.8 ps at tt            items pass (141.7 ps at tt);
                                                 fails on the stale pending row
   record        fail (r09 figures)              written (--record)
   drc, lvs      pass                            pass
   ============  ==============================  ==============================

The clocks check failed only because signoff/pending still held r12a's row
for the clock-pin slew ("nothing fails under the pending row ... remove
the row"). The row is removed.

Own checks on r13's final database: the clock tree check passes in both
modes at every corner (ss: insertion 3.454 ns, skew 0.572 ns, port
registers 0.265 ns about the mean; tt clock-pin slew 0.142 ns), hold
buffers are 0.44% of the standard-cell area, and the scan shift passes
through 8 chains of 517 to 518 flops. Each bad input fails. The clock tree
check first read 0.151 ns at tt and failed: it extracted tt with the
maximum RC rules of ss. It now takes the kit's nominal rules for tt
(scripts/clock_tree_check.tcl), which gives 0.142 ns against the sign-off
command's 141.7 ps. The bad input of that check runs on the tree stage's
database, which is estimated, so the changed extraction path has no bad
input of its own.

6. ECO Revision on r13
======================

``make eco`` ran the two ECO stages on r13's final database at 6 threads
(repair about 7 minutes, route 71 minutes).

.. table:: ECO stages on r13 (build/eco/reports/eco.rpt and the logs)

   ======================================  =========================================
   Step                                    Result
   ======================================  =========================================
   Base at the ECO limits                  282 pins over 1.0 ns, setup -0.059 ns,
                                           hold ss +0.190 ns, ff -0.608 ns (the
                                           both-corner reading, one endpoint)
   Clock drivers resized                   0
   repair_design, 3% margin                84 slew and 7 capacitance findings;
                                           67 resized, 3 buffers
   Setup repair, 0.1 ns margin             +0.034 to +0.111 ns, 2 resized
   Hold repair                             no buffer (the one endpoint is the
                                           both-corner reading)
   Touched                                 72 cells, 229 nets; legalization at
                                           most 21 um
   Guides from the route with no wire      6,822 boxes on the 229 nets
   Route of the touched nets               clean after 8 passes (5,220 ... 9, 9,
                                           0), with 1,105 unreadable nets routed
                                           again from their guides; 12 antenna
                                           nets
   Antenna rounds                          18 diodes, route clean in 7 passes,
                                           1 net; 2 diodes, route clean in 6
                                           passes, 0 nets
   After the ECO, extracted                setup +0.055 ns at ss, 66 pins over
                                           1.0 ns, hold ff -0.618 ns (both-corner
                                           reading)
   ======================================  =========================================

The ECO met setup and the antenna rule. The touch check (``make
eco-touch``) counts 92 of 73,081 base cells touched, 0.13% against the 2%
budget: the 72 cells of the repair and the 20 diodes of the antenna rounds. It did not meet the transition cap: 66 pins remain over
1.0 ns. A timing session on each database read these pins:

.. table:: Slew at ss of some of the 66 pins, base and ECO

   ==========================================  ========  ========
   Pin                                         Base ns   ECO ns
   ==========================================  ========  ========
   u_grid_store.u_grid_ram3.u_macro/web0       1.493     1.487
   u_anchor_est.u_anchor_ram.u_macro/din0[6]   1.169     1.167
   _119593_/A (u_anchor_est.sums_read[14])     1.172     1.170
   _122370_/X                                  0.957     1.306
   _062347_/X                                  0.985     1.149
   ==========================================  ========  ========

Some nets over the cap were not changed by repair_design at all, and some
that passed before the ECO route fail after it (the route of the touched
and unreadable nets lays them longer). Neither cause was taken further in
this run.

The first pin of the table is on net15645, the write enable of the grid
RAMs of the north row: one buf_16 drives the web0 pins of u_grid_ram2 and
u_grid_ram3 and 44 antenna diodes that the base flow placed on that net.

7. Sign-off of the ECO Revision of r13
======================================

``signoff run signoff/teds_demod_eco.toml -j 10`` on build/eco (excerpt
runs/r13_eco_signoff.txt, 64 minutes) ends SIGNOFF FAIL with 29 checks
passing; electrical fails, and record, since runs/signoff.csv holds no row
of the ECO revision yet (the run was made without --record). Slack passes
in both modes at every corner with 60 ps of hold uncertainty (setup
+0.055 ns, hold +0.016 ns; the ECO's one hold endpoint of its own report
is the both-corner reading), and antenna, clocks, frozen, the touch-share
goal, DRC, LVS, IR, rtl and equiv pass. Electrical fails: 66 pins over 1.0 ns at ss (worst
the web0 pin of u_grid_ram3, 1.487 ns) and 6 SRAM data-out pins over
27.56 fF (worst u_anchor_ram dout1[0], 53.3 fF). The own checks on the ECO
database pass: touch check 92 of 73,081 base cells (0.13%), clock tree in
both modes at every corner (ss insertion 3.462 ns, skew 0.572 ns; tt
clock-pin slew 0.141 ns), hold buffers 0.44%, scan shift 8 chains; the
touch check fails on its bad input.

The cause of the electrical misses was read on r13's base with the ECO
constraints: repair_design at a 3% margin finds 84 slew and 7 capacitance
violations on the extracted wires, repairs them on its own placement
estimate of each net, and leaves 49 pins over on the base's own wires
(u_grid_ram3 web0 unchanged at 1.493 ns). At a 20% slew and capacitance
margin it leaves none on those estimates, resizing 814 cells and adding
74 buffers (about 1.2% of the base's cells). flow/eco.tcl now takes the
20% margin for repair_design. Trial e14 runs the two ECO stages with it on
r13 into a folder of its own, beside the sign-off run; its figures are in
section 8.

8. Trial e14: the ECO at a 20% Repair Margin
============================================

Trial e14 runs both ECO stages of commit b8a5cf4's margin on r13's base,
at 5 threads, into a folder of its own (the sign-off run of section 7 was
reading build/eco). Its repair stage found 902 slew and 27 capacitance
violations at the 20% margin and resized 814 cells and added 85 buffers;
setup needed no repair (above its 0.1 ns margin), and hold only the
both-corner reading. It touched 899 cells and 2,606 nets.

Its route of the touched nets (with 1,052 unreadable nets) was clean after
10 passes; two antenna rounds (111 diodes on 53 nets, 14 on 9) left 1
antenna net, each route clean. The stage's report on its extraction:

.. table:: Trial e14 after its route (reports/eco.rpt, both corners loaded)

   ======================  ==========  ==========
   Figure                  Base r13    e14
   ======================  ==========  ==========
   Pins over 1.0 ns        282         0
   Setup WNS ss, ns        -0.059      +1.421
   Hold WNS ss, ns         +0.190      -0.355
   Hold WNS ff, ns         -0.608      -0.455
   Hold endpoints          1           22
   Cells repaired                      899
   DRC markers                         0
   Antenna nets                        1
   ======================  ==========  ==========

The transition misses are gone, but 22 hold endpoints fail and setup moved
by 1.5 ns, read with both corners loaded (the reading that gives the AXI
endpoint of section 7 its -0.6 ns). A comparison of the masters showed no
hold delay cell resized; the 88 cells of clock-buffer masters that the
repair resized are data buffers of the synthesized netlist, not the tree.
The cause was not traced before the session ended, e14 was not signed
off, and flow/eco.tcl went back to the 3% margin of the signed run r13e.
Timing e14 one corner a session, then the 20% margin with whatever that
shows fixed, is the next trial.

9. Misses and What Was Not Checked
==================================

- Neither revision is signed off. The base misses setup by 0.059 ns at two
  MRC endpoints, 3 SRAM data-out pins exceed their capacitance and 2 nets
  break the antenna rule. The ECO revision fails electrical.
- The base misses come from the route repair's route of every net after
  its repair, which timed r12's route. A route of the touched nets alone,
  with guides from a global route with no wire present as in the ECO, was
  not tried in the route repair stage.
- Each route on a routed database routes about 1,100 nets again whose
  wires the router cannot read back (DRT-1010). In the ECO those nets
  change their wires without a touched cell, and the touch ratio does not
  count them.
- In the route repair stage, whose session holds a global route,
  repair_antennas on the routed database also routed its antenna nets
  globally again with the wires present (GRT-0009, 75 and 11 nets). Their
  guides were not measured. The ECO's route stage has no global route in
  its session and printed none.
- The route repair stage starts its incremental global route with the
  wires present; r13's guides were compared with r12a's only.
- The ECO's hold repair loads both corners in one session and repairs in
  func only. Shift-mode hold at 60 ps passes at sign-off on the base's
  margin.
- The clock tree check's nominal-rules branch has no bad input of its own.
- ``make signoff`` was not run from a clean checkout.
- Trial e14's hold and setup change was not traced to its cells.
