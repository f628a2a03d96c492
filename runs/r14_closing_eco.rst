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
d41bf29); only r14 went to sign-off. The closing ECO ran at 14 threads,
the sign-off at 8 jobs.

Run r14e is the ECO revision built on r14 with the ECO stages at a 20%
repair margin and the same buffer at the SRAM outputs, at 7 threads, then
signed off with its own configuration.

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

The ECO revision's run on r14 had not ended when this section was written.
Its repair stage (flow/eco.tcl at a 20% margin, at 7 threads) found 898
slew and 1 capacitance violation on its estimate, resized 809 cells, added
73 buffers and buffered one SRAM output at the pin; setup needed no
repair and hold only the both-corner reading. It touched 883 cells and
2,576 nets. The touch check on its repaired database, before the route,
counts 883 of 73,116 base cells (1.21%): 74 added, 419 resized, 388
resized and moved.

7. Misses and What Was Not Checked
==================================

- ``make signoff`` has not been run from a clean checkout: r14 restarts
  from r13's route repair database, whose stages are unchanged since
  commit d5c6b47.
- The hold repair of both ECO stages still loads both corners in one
  session; the AXI endpoint it cannot repair is that reading, and sign-off,
  which times one corner a session, passes hold.
- Each route on a routed database routes again about 1,100 nets whose
  wires the router cannot read back (DRT-1010; 1,082 to 1,108 in r14).
- r14a's logs were overwritten by r14's; its figures above are from the
  session's console output.
