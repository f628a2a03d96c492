.. ===========================================================================
.. r14_closing_eco.rst : closing ECO of the base and the ECO revision on it
.. ===========================================================================

==================================================
r14: Closing ECO of the Base and the ECO Revision
==================================================

1. Runs
=======

Run r14 takes the route repair database of r13 (5_3_route_repair.odb,
unchanged since commit d5c6b47) through the finish stage and a new closing
ECO of two stages, then GDS and the full sign-off run with --record. Its
first closing ECO (r14a, commit 33c40a9) left two SRAM outputs over their
capacitance and was run again with the buffer of section 4 (r14, commit
d41bf29); only r14 went to sign-off. The closing ECO ran at 8 threads in
r14a and at 14 in r14, the sign-off at 8 jobs.

Run r14e is the ECO revision built on r14: a first round of the ECO stages
at a 20% repair margin with the same buffer at the SRAM outputs (7
threads), a second round at 5% on the first round's extracted wires (14
threads), then the sign-off with its own configuration and --record.

2. Trial e14 Read Again
=======================

Record r13 (section 8) left trial e14 with 22 hold endpoints failing and
setup moved by 1.5 ns, cause not traced. Its route log (e14's folder under
the build cache) holds no fill, no view written and no extraction: the
report was written 6 seconds after the last antenna check, and no final
database is in the folder. Its figures after the route were therefore
timed with no wire on any net. They say nothing of the ECO, and the 20%
margin was taken again (section 6).

3. The Closing ECO
==================

The misses of r13 came from the route repair's route of every net after
its repair had timed r12's wires (record r13, section 9). The base now
fixes its last violations by ECO on the routed database, with the ECO
revision's machinery and the base's own limits:

- finish writes fill and its views to build/flow/finish/;
- close (flow/eco.tcl with ECO_LIMITS=base, ECO_NAME=close) reads them,
  removes fill and decaps, repairs transition and capacitance with
  repair_design at a 20% margin, buffers the SRAM outputs of section 4,
  repairs setup 0.1 ns past zero and hold, legalizes the changed cells,
  and writes close_repaired.odb with the touched nets' wires removed and
  their guides from a global route of every net with no wire present;
- close_route (flow/eco_route.tcl) routes the touched nets with every
  other wire kept, runs two antenna rounds, places fill and writes the
  final views.

Both runs found the same repairs before the SRAM outputs: repair_design
at a 20% margin found 3 slew and 27 capacitance violations on its estimate
and resized 2 cells and added 11 buffers; setup repair took the MRC
endpoints from -0.059 to +0.101 ns with 4 cells resized; hold repair
added nothing, its one endpoint being the both-corner reading of
s_axi_rdata[29] (-0.588 ns, passing at sign-off).

.. table:: Closing ECO on r13's route repair database (logs close and close_route)

   ================================  =====================  =====================
   Step                              r14a (33c40a9)         r14 (d41bf29)
   ================================  =====================  =====================
   SRAM outputs buffered at the pin  --                     16
   Touched                           17 cells, 34 nets      33 cells, 66 nets
   Route of the touched nets         clean                  clean after 7 passes,
                                                            1,082 unreadable nets
                                                            routed again
   Antenna rounds                    5 diodes on 5 nets,    6 diodes on 6 nets,
                                     6 on 2, 0 left         2 on 1, 0 left
   After the ECO, extracted          setup +0.096 ns;       setup +0.097 ns;
   (stage report)                    2 SRAM outputs over    no pin over a limit
                                     capacitance
   Time                              about 40 minutes       32 minutes (6 + 26)
   ================================  =====================  =====================

4. SRAM Outputs
===============

After r14a the anchor RAM's dout1[0] still drove 53 fF for its 27.56 fF
(max_capacitance of the macro's Liberty), although repair_design had seen
its net. The net's load was a repair buffer 100 um west of the pin, on the
row just north of the macro, and its detailed route left the pin on met4
62 um north, ran west on met3 and came back 55 um south on met2 to the
buffer, round the wires of the pins beside it: about 250 um of wire for a
gap of 104 um. A net repaired on its placement estimate cannot see such a
route.

The ECO stages now give each SRAM output whose net reads over 80% of the
limit on the extracted wires at ss a buf_4 on the row site nearest the
pin, which takes every load of the net; legalization put the 16 buffers
of r14 within 14 um of their pins. The ECO revision's repair stage found
one such output on r14 (u_grid_ram3 dout0[4], 22.2 fF).

5. Sign-off of r14
==================

``signoff run signoff/teds_demod.toml -j 8 --record`` on r14 (excerpt
runs/r14_signoff.txt, 57 minutes, DRC the longest at 3,400 s) ends
SIGNOFF PASS for ``teds_demod``: 29 checks pass, and frozen, rebuilt,
levels, faults and record are not applicable (record wrote its 16 figures
to runs/signoff.csv). The pending rows of the base's slack, electrical and
antenna were removed before the run, since the closing ECO's own report
showed them cleared.

.. table:: Sign-off figures, r13 and r14

   ==================================  ==================  ==================
   Figure                              r13                 r14
   ==================================  ==================  ==================
   Setup WNS at ss, func               -0.059 ns           +0.097 ns
   Hold WNS, every mode and corner     +0.036 ns           +0.036 ns
   Electrical                          3 SRAM outputs      pass
                                       over capacitance
   Antenna                             2 nets              pass
   Clock-pin slew at tt                141.7 ps            141.4 ps
   Standard-cell area                  462,941 um2         463,157 um2
   Wire length                         2,810,660 um        2,811,070 um
   Power (the command's estimate)      118.32 mW           118.34 mW
   DRC, LVS, IR, rtl, equiv            pass                pass
   ==================================  ==================  ==================

The rtl check notes that 14 of 13,214 compare points rest on 20,000 random
cycles rather than a proof (u_mrc_eq.rho[10] and others), as in r13.

Own checks on r14's final database (``make own-checks``): the clock tree
passes in both modes at every corner (ss insertion 3.455 ns, skew
0.573 ns, port registers within 0.263 ns of their mean; tt clock-pin slew
0.141 ns), hold buffers are 0.44% of the standard-cell area, scan shift
passes through all 8 chains of the final netlist (517 to 518 flops), the
four-state run and the floorplan check pass, and each fails on its bad
input. ``make views`` wrote the base's 9 views from r14 (PASS views).

6. ECO Revision r14e
====================

The ECO revision of r14 ran the ECO stages of commit d41bf29 (20% repair
margin, SRAM outputs buffered at the pin) at 7 threads into build/eco:

.. table:: First round on r14 (build/eco/first, reports/eco.rpt and the logs)

   ======================================  =========================================
   Step                                    Result
   ======================================  =========================================
   Base at the ECO limits                  260 pins over 1.0 ns, setup +0.097 ns,
                                           hold ss +0.190 ns, ff -0.608 ns (the
                                           both-corner reading, one endpoint)
   repair_design, 20% margin               898 slew and 1 capacitance findings;
                                           809 resized, 73 buffers
   SRAM outputs buffered at the pin        1 (u_grid_ram3 dout0[4], 22.2 fF)
   Setup and hold repair                   none needed (hold: the both-corner
                                           reading)
   Touched                                 883 cells, 2,576 nets
   Route of the touched nets               clean after 10 passes (20,313 ... 32,
                                           0), 1,062 unreadable nets routed again
   Antenna rounds                          182 diodes on 69 nets, clean after 9
                                           passes; 20 on 11, clean after 7; 0 left
   After the route, extracted              29 pins over 1.0 ns on 3 nets, setup
                                           +0.081 ns
   Time                                    repair 6 minutes, route 75 minutes
   ======================================  =========================================

None of the 3 nets left over 1.0 ns had a cell touched by the repair. Net
_003624_ (a buf_2 driving 10 loads) read 0.918 ns on 97.8 fF of wire in
the base, below the repair's 0.8 ns target only on its estimate, and
1.075 ns on 118.2 fF after the ECO route. A second round (commit
a280c75, eco.mk) now repairs the first round's extracted wires at a 5%
margin into build/eco: 11 slew findings, 6 resized and 1 buffer, setup
repair 1 resized (+0.081 to +0.182 ns before the route), 8 cells and 19
nets touched. Its legalization first stopped on the tie-cell padding check
(DPL-0011 on a cell that nothing moved, next to the first round's fill and
diodes); the check now runs again without the padding when only it fails
(commit 84a8d50). The route was clean after 8 passes with 1,116 unreadable
nets, one antenna round (1 diode) clean after 6 passes, 0 antenna nets,
and 2 pins over 1.0 ns remain: the xor2_4 _087566_ drives 90.8 fF of wire
to u_mrc_eq.low_sum_i[10] at 1.006 ns. It read 0.959 ns in the base and
1.004 ns after the first round; xor2_4 is the largest of its family and
repair_design added no buffer on it in either round.

The repair stages of both rounds were run again with the committed
flow/eco.tcl on the same inputs (round 1 of the ECO and the closing ECO
of the base): each wrote a repaired database byte for byte the same as
the runs above, so the later edits to eco.tcl (the margin from the
environment, the legalization check) change neither result. The stamps
of those stages were renewed on that basis, not by a rerun of their
routes.

``signoff run signoff/teds_demod_eco.toml -j 10 --record`` on r14e
(excerpt runs/r14e_eco_signoff.txt, 58 minutes) ends SIGNOFF OPEN for
``teds_demod_eco``: 29 checks pass, electrical is open on its pending row
(the 2 pins at 1.006 ns, in both modes at ss), and rebuilt, levels, faults
and record are not applicable (record wrote the revision's 17 figures to
runs/signoff.csv). Slack passes in both modes at every corner with 60 ps
of hold uncertainty, and the touch-share goal reads 1.75% against 2% (it
counts a cell both resized and moved twice).

.. table:: ECO revision, r13e and r14e at sign-off

   ==================================  ====================  ====================
   Figure                              r13e                  r14e
   ==================================  ====================  ====================
   Pins over 1.0 ns at ss              66                    2 (1.006 ns)
   SRAM outputs over capacitance       6                     0
   Setup WNS at ss                     +0.055 ns             +0.086 ns
   Hold WNS at 60 ps, every mode and   +0.016 ns             +0.016 ns
   corner
   Touched base cells (own check)      92 (0.13%)            1,094 (1.50%)
   Antenna, DRC, LVS                   pass                  pass
   ==================================  ====================  ====================

The touch check (``make eco-touch``) counts 1,094 of 73,116 base cells:
278 added (203 of them antenna diodes), 425 resized and 391 resized and
moved; the list was runs/r14e_eco_touch.txt, written by the check
(replaced by run r14f's list, record r15), and the check fails on its bad
input (4.50%). The other own checks on the ECO
database pass: the clock tree in both modes at every corner (ss insertion
3.471 ns, skew 0.580 ns, port registers within 0.254 ns of their mean; tt
clock-pin slew 0.143 ns), hold buffers 0.43% of 467,390 um2, scan shift
through all 8 chains of the ECO netlist. ``make eco-views`` wrote the ECO
revision's 9 views (PASS views).

7. Misses and What Was Not Checked
==================================

- The ECO revision is not signed off: 2 pins at 1.006 ns on the net of
  the xor2_4 _087566_ (90.8 fF of wire, one load). repair_design neither
  sized it (largest of its family) nor buffered it in either round. A
  buffer beside the driver for such nets, as for the SRAM outputs, is the
  next fix; it was not written or run.
- ``make signoff`` has not been run from a clean checkout: r14 restarts
  from r13's route repair database, whose stages are unchanged since
  commit d5c6b47.
- The stamps of the closing ECO and of the ECO's two rounds were renewed
  by hand after eco.tcl changed, on the byte-for-byte comparison of their
  repair stages in section 6; their route stages were not run again.
- The hold repair of the ECO stages still loads both corners in one
  session; the AXI endpoint it cannot repair is that reading, and sign-off,
  which times one corner a session, passes hold.
- Each route on a routed database routes again about 1,100 nets whose
  wires the router cannot read back (DRT-1010; 1,062 to 1,116 in r14 and
  r14e). Their wires change without a touched cell and the touch ratio does
  not count them; net _003624_ of section 6 may be one of them.
- r14a's logs were overwritten by r14's; its figures above are from the
  session's console output.
- The rtl check still rests 14 of 13,214 compare points on random cycles
  in both revisions.
