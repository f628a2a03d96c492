.. ===========================================================================
.. r17_release.rst : stage timing read, routed wires kept
.. ===========================================================================

=========================================
r17: Timing Read and Routed Wires Kept
=========================================

1. Run
======

Run r17 is ``make signoff THREADS=8 SIDE_THREADS=7 RELEASE_FLAGS=--record``
on a fresh ``git clone`` of commit 9cb42f3, with its build folder a link to
an empty cache folder. It started at 02:34. ``--record`` renews each
revision's figures in runs/signoff.csv, because the changes of sections 2
and 3 move the databases: a release run (``--release``) compares its
figures with the record, and the sign-off command refuses ``--release``
together with ``--record`` ("write it in a run of your own").

It reached the base's GDS at 06:19 (3 h 45 min), printed no MISS line on
the way apart from the global route's listed overflow (37 units), and
started its two lanes: the base's sign-off with ``--record``, own checks
and views (7 threads) beside the ECO revision's rounds (8 threads). The
base's sign-off gave SIGNOFF PASS for ``teds_demod`` (section 4). The
session's stop ended the run in the base lane's own checks and the ECO
revision's first round, so r17 has no ECO revision and no verdict of the
whole target (section 5).

The next table gives r17's stage times from the files' times in its build
folder, against run r15, ``make signoff`` from an empty folder at commit
f44f20d.

.. table:: Stage times from an empty folder, minutes (end of stage)

   ==================================  ==============  ==============
   Stage                               r15 (8 thr.)    r17 (8 thr.)
   ==================================  ==============  ==============
   synthesis                           3 (13:07)       3 (02:37)
   floorplan to power grid             1               1
   global placement                    25              32
   resize, detailed placement          11              10
   clock tree                          3               2
   global route, shift-mode hold       9               7
   detailed route                      50 (14:46)      46 (04:14)
   route repair, route of every net    56              54
   route repair, antenna rounds        27              33
   finish                              2               4
   closing ECO, repair                 3               6
   closing ECO, route                  32              27
   GDS                                 0 (16:45)       0 (06:19)
   from the start to the base's GDS    220             225
   ==================================  ==============  ==============

r17 shared the machine with a closing ECO trial (7 threads, section 3)
during global placement, and with a CI run during the route repair. The
finish stage and the closing ECO's two stages each add one timing read of
about 2 minutes (section 2).

2. Stage Timing Read
====================

The closing ECO of a clean build printed ``MISS close: hold WNS 0.210 ns at
ss, -0.588 ns at ff`` with one endpoint, the SCD pin of
``u_axi_regs.s_axi_rdata[29]``, while the sign-off command timed the same
database's hold at ff at +0.036 ns. The ECO stages loaded ss and ff in one
OpenROAD session and read the func SDC before the SPEF files. Two causes
were found on the signed base (r14's final database, two threads, sessions
outside the flow):

- With both corners in one session, the generated clock ``aclk`` takes the
  slow corner's source latency at ff too. The capture path of the SCD
  endpoint at ff reads ``clk`` to ``u_aclk_gate.u_cell/GCLK`` in 2.26 ns
  (ss delays: 0.46 ns for ``clock_trunk_0``, 1.14 ns for
  ``clock_pad_5416847``), against 0.76 ns in a session with ff alone. Hold
  of every path captured by ``aclk`` reads about 1.5 ns pessimistic at ff,
  and hold of every path launched by ``aclk`` into ``clk`` as much
  optimistic.
- The port budgets refer to the register nearest the mean clock arrival
  (``at_mean_arrival``), which is chosen when the SDC is read. Read before
  the SPEF, it is chosen on arrivals without wires: a session with ff alone
  and the SDC first read hold at +0.0308 ns, with the SPEF first at
  +0.0357 ns, the sign-off figure.

flow/timing_read.tcl now times a routed database in one mode at one corner,
with the SPEF read before the SDC, as the sign-off command's sessions do.
``read_timing`` (flow/load.tcl) runs func and shift at ss and ff side by
side, one thread each, and returns their figures. The finish stage and both
ECO stages take their figures, report table and MISS lines from it, so a
MISS line names a mode and a corner. The route repair stage, which reads its
figures in its repair session, now reports setup at ss only. A trial with
one OpenSTA mode per corner in one session (``define_scene``) timed ff
exactly but left the ss scene with no path, and was dropped.

The next table gives, on the two signed databases, the worst setup and hold
slack of the stages' former reading, of the new one and of run r16's
sign-off runs. The new reading and the sign-off agree to the last printed
digit in every mode and corner. The former reading timed func only.

.. table:: Worst slack on the signed databases, ns (setup / hold)

   ========  ============  =================  ===================  ===================
   Revision  Mode, corner  Former reading     timing_read.tcl      Sign-off, run r16
   ========  ============  =================  ===================  ===================
   Base      func ss       0.0965 / 0.2099    0.0965 / 0.3233      0.0965 / 0.3233
   Base      func ff       3.5063 / -0.5880   4.3199 / 0.0357      4.3199 / 0.0357
   Base      shift ss      not read           6.9062 / 0.3233      6.9062 / 0.3233
   Base      shift ff      not read           12.6623 / 0.0357     12.6623 / 0.0357
   ECO       func ss       0.0625 / 0.1190    0.0625 / 0.2969      0.0625 / 0.2969
   ECO       func ff       3.5087 / -0.6054   4.3007 / 0.0151      4.3007 / 0.0151
   ECO       shift ss      not read           6.7709 / 0.2969      6.7709 / 0.2969
   ECO       shift ff      not read           12.6269 / 0.0151     12.6269 / 0.0151
   ========  ============  =================  ===================  ===================

The four sessions of one database took 76 s side by side. The repairs
themselves still run in a session with both corners, so that hold repair at
ff holds setup at ss. There, paths captured by ``aclk`` read hold about
1.5 ns pessimistic at ff, so the repair can add hold buffers that sign-off
would not ask for, and paths launched by ``aclk`` into ``clk`` read as
much optimistic: a hold miss on them now shows as a MISS line of the new
reading, but the repair would not mend it. Which hold buffers of the signed
databases stem from the former reading was not traced.

3. Routed Wires Kept
====================

Before every route on a routed database, ``route_and_count`` cleared the
wire of each net that holds a path end with a zero extension, since the
router had once stopped on such a wire (DRT-1010, record r09). The nets
were routed again from their guides: 1,082 to 1,113 per route in r16, and
the sign-off of the ECO revision counted 5,962 nets rerouted between the
signed base and the ECO revision (frozen check, run r16). r14's final
database holds 69,751 routed nets, 1,108 of them with such a point, each in
a two-point path (570 as the first point, 660 as the last). No path has
more than two points, and none turns into an extended point.

.. table:: Trials on r14's final database

   =====================================================  ==============================================
   Trial                                                  Result
   =====================================================  ==============================================
   One pass of the detailed router (6 threads), every     0 violations, no DRT-1010 stop, 756 s
   wire kept
   Each zero-extension end written again as a plain       848 nets written again (1,228 points), 260
   point half a wire width back, the same shape           cleared; 169 violations at 30% of the first
                                                          pass and 645 at 50%, stopped
   =====================================================  ==============================================

In the second trial the decoder's rectangle opcode (the router's patches)
cannot be read from Tcl, since ``getRect`` returns its four values only
through reference arguments, so 259 nets with patches could not be written
again and were cleared. The moved ends also gave violations of their own.
The rewrite was not pursued, because the first trial showed the wires read
back as written.

``route_and_count`` (flow/route_procs.tcl) now keeps every wire. A DRT-1010
stop clears the wires of the nets it names and routes again; a second stop
also clears every net with a zero-extension end, as before, so that the
stage ends where the former method ended.

The closing ECO was then run with the new stages on r14's finish database
(7 threads, outside the flow's build folder). It repaired the same 33
cells and 66 nets as r14's, and every route kept all other wires: 69,685
nets kept their wires and guides, and no route stopped on DRT-1010. Its
timing read gave setup +0.0965 ns and hold +0.0357 ns, and printed no MISS
line. Its two antenna rounds left one net, net15725 at the SRAM pin
``u_soft_remap.u_apri_ram2.u_macro/addr0[2]`` (met3 side area ratio 7,790
against 7,486). A third round on its final database, with the fill
removed, placed two diodes and left no antenna net (12 min at 7 threads).
The ECO route stage therefore takes up to three rounds; a round that
places no diode ends the repair, so a route that is clean after two rounds
is unchanged.

In r17 every route on a routed database kept its wires, and none stopped
on DRT-1010. The next table compares the routes of the base's route repair
and closing ECO with run r15, which built the same stages from an empty
folder with the former method. Up to the route of every net in the route
repair, r17's databases are r15's byte for byte.

.. table:: Routes on a routed database, r15 and r17

   ============================  =====================================  =====================================
   Route                         r15                                    r17
   ============================  =====================================  =====================================
   route repair, antenna         1,109 and 1,102 nets cleared, 75 and   75 and 11 nets with new diodes, 33 min
   rounds 1 and 2                11 with new diodes, 27 min
   closing ECO, route of the     66 touched and 1,082 cleared, 0        62 touched, 69,687 kept, 0 violations
   touched nets                  violations after 7 passes              after 6 passes
   closing ECO, antenna rounds   1,107 and 1,108 cleared, 6 nets then   3 nets, 7 diodes, none left after the
                                 1 net, none left                       first round
   closing ECO, route stage      32 min                                 27 min, of which 3 for the timing read
   ============================  =====================================  =====================================

The antenna rounds of the route repair took longer in r17, while a CI run
shared the machine with them.

The ECO revision's first round ran on r17's base with the new stages. Its
repair touched 887 cells and 2,587 nets (r14f's first round: 892 cells and
2,594 nets).

4. Base Revision of r17
=======================

The closing ECO repaired 31 cells and routed 62 nets again (r14: 33 cells
and 66 nets). Its timing read, one mode and corner a session, is given in
the next table (build/flow/reports/close.rpt of r17).

.. table:: Closing ECO of r17, ns

   ============  ============  ===========  ===========  ==========
   Mode, corner  Setup before  Setup after  Hold before  Hold after
   ============  ============  ===========  ===========  ==========
   func ss       -0.0560       +0.1007      +0.3237      +0.3237
   func ff       +4.3186       +4.3186      +0.0350      +0.0351
   shift ss      +6.8974       +6.8980      +0.3237      +0.3237
   shift ff      +12.6626      +12.6626     +0.0350      +0.0351
   ============  ============  ===========  ===========  ==========

No transition or capacitance violation, no DRC marker and no antenna net
were left, and the stage printed no MISS line.

The base's sign-off run of r17 (``--record``, build/signoff/full) ended
``SIGNOFF PASS teds_demod: 29 passed`` (not applicable: frozen, rebuilt,
levels, faults, record) after 3,401 s in its DRC check, and wrote the
base's 16 figures to runs/signoff.csv (excerpt runs/r17_signoff.txt,
report excerpts runs/r17_base_reports.txt). Against r14's record, setup
moved from +0.0965 to +0.1007 ns, hold from +0.0357 to +0.0351 ns, power
from 118.339 to 118.330 mW, wire length from 2,811,070 to 2,810,620 um and
cell area from 463,157 to 463,144 um2. Static IR drop is 0.044% (0.80 mV)
on VDD and 0.042% (0.75 mV) on VSS, DRC gives no marker and LVS passes.
The own clock tree check passed in both modes at every corner (ss 3.457 ns
insertion, 0.577 ns skew; tt clock-pin slew 0.142 ns) and failed its bad
database, and the scan shift check passed 8 chains of 517 to 518 flops.
The worst slack in the sign-off's own reports equals the closing ECO's
timing read, as the next table shows.

.. table:: Worst slack in r17's sign-off reports (timing/MODE/CORNER), ns

   ============  ========  ========
   Mode, corner  Setup     Hold
   ============  ========  ========
   func ss       +0.1007   +0.3237
   func tt       +3.5868   +0.1146
   func ff       +4.3186   +0.0351
   shift ss      +6.8980   +0.3237
   shift tt      +10.9166  +0.1146
   shift ff      +12.6626  +0.0351
   ============  ========  ========

The ECO revision's first round on r17's base routed its 2,587 touched nets
with 67,240 wires kept and no DRT-1010 stop (0 violations), and its first
antenna round placed 147 diodes on 62 nets; the run ended there.

5. Not Done
===========

- r17 did not end. The session's stop ended it in the ECO revision's
  rounds, so the ECO revision of r17 has no final database and no
  sign-off run, and the base lane ended before its hold buffer, four-state,
  floorplan and clock gate checks and its views. Release 1.1 is therefore not
  made, and the Integration Datasheet, the report excerpts and the README's
  target table still describe the signed databases of release 1.0.
- ``signoff run --release`` was not tried: it needs both revisions of a
  finished run, with runs/signoff.csv renewed from a run of its own. The
  base's figures are renewed (r17); the ECO revision's are r14f's, and
  r17's ECO touch share, which the record holds to 2% (0.017724), is not
  known.
- On this machine the stages up to the base's GDS take 3 h 40 to 3 h 45 min
  at 8 threads (r15, r17). With r16's lanes (ECO rounds 102 min, the ECO's
  sign-off 50 min) the whole target takes about 6 h 20 min, more than a
  session's landing window. ``GDS_THREADS=15`` gives the stages up to GDS
  every core; its time was not measured.
- The repair sessions of the ECO stages still load both corners, so hold
  repair at ff reads paths captured by ``aclk`` about 1.5 ns pessimistic and
  paths launched by it as much optimistic (section 2).
- The stages before the route (placement, clock tree, global route) still
  report hold at ff from a session with both corners, on estimated wires.
- No wire was written again in place (section 3). The router reads every
  zero-extension end back as written on r14's and r17's databases, and the
  former clearing stays as the fallback after a second DRT-1010 stop.
