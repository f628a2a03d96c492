.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=====================
teds_demod: Run Table
=====================

1. Runs
=======

Each run that decided something has a record beside this file. The next table
lists them. Timing is at ss (1.60 V, 100 C) with scan flops, clock gates, 5%
derates and 0.36 ns setup uncertainty, with ideal clocks and placement
parasitics until r06, and with propagated clocks and global-route or extracted
parasitics in r07. Hold is at ff.

.. table:: Runs

   ====  =======  ==========  ===================  ========  =========  ========  ==============  ===  ==========  =======
   Run   Commit   Width (CW)  Stage reached        WNS ns    TNS ns     Hold ns   Overflow        DRC  Area um2    Cells
   ====  =======  ==========  ===================  ========  =========  ========  ==============  ===  ==========  =======
   r01   0dfcefa  10, 12, 14  synthesis            --        --         --        --              --   350,000 to  60,951 to
                                                                                                         429,000     77,222
   r02   74fd152  12          detailed placement   -2.260    -22.5      +0.079    457,303 (GR)    --   512,105     69,822
   r03   7922d85  10          global placement     --        --         --        --              --   399,493     66,098
   r04   4129d8d  10          detailed placement   -0.033    -0.0       +0.070    not run         --   444,813     66,098
   r06   8acafd0  10          global route (est.)  -0.263    -0.3       +0.068    34,266 (GR)     --   450,155     66,480
   r07   8acafd0  10          detailed route       -3.287    -56.0      --        7,930 (GR)      *    --          66,480
   r08   a584df3  10          detailed route       -1.656    -13.9      -0.609    28 (GR)         *    504,640     66,659
   r08b  a584df3  10          global route         -1.006    -13.8      -0.500    36 (GR)         --   507,457     66,659
   r09   ee1d95a  10          sign-off (GDS)       -1.675    -35.4      -0.083    28 (GR)         0    481,131     66,659
   r10a  e65be4e  10          global route         -0.603    -4.4       -0.542    18 (GR)         --   475,325     66,659
   r10b  ed46553  10          global route         -3.564    -17.7      -0.544    31 (GR)         --   --          66,659
   r10c  ed46553  10          global route         -0.423    -2.6       -0.545    30 (GR)         --   --          66,659
   r10d  f908a10  10          global route         -1.965    -14.0      -0.705    24 (GR)         --   --          66,659
   r10e  9af9ef3  10          global route         -0.945    -7.0       -0.337    8 (GR)          --   --          66,659
   r10f  9af9ef3  10          global route         -0.568    -4.8       -0.315    13 (GR)         --   --          66,659
   r11   ecb594b  10          global route         -0.423    -2.6       -0.545    30 (GR)         --   --          66,659
   r12a  c0a7dab  10          sign-off (GDS)       -0.285    -0.9       +0.032    37 (GR)         0    460,510     66,659
   r12b  1248b50  10          sign-off, partial    -0.103    -0.1       pass      37 (GR)         --   --          66,659
   r13   d5c6b47  10          sign-off (GDS)       -0.059    -0.1       +0.036    37 (GR)         0    462,941     66,659
   r13e  afd4ff8  10          ECO sign-off (GDS)   +0.055    0.0        +0.016    --              0    463,190     66,659
   r14   8527003  10          sign-off (GDS)       +0.097    0.0        +0.036    37 (GR)         0    463,157     66,659
   r14e  a34bf83  10          ECO sign-off (GDS)   +0.086    0.0        +0.016    --              0    467,390     66,659
   r14f  678cdf3  10          ECO sign-off (GDS)   +0.062    0.0        +0.015    --              0    467,540     66,659
   r15   f44f20d  10          sign-off (GDS),      +0.097    0.0        +0.036    37 (GR)         0    463,157     66,659
                              clean build
   r16   e86035d  10          sign-off (GDS),      +0.097    0.0        +0.036    37 (GR)         0    463,157     66,659
                              both revisions       +0.062    0.0        +0.015    --              0    467,540
   r17   9cb42f3  10          sign-off (GDS),      +0.101    0.0        +0.035    37 (GR)         0    463,144     66,659
                              base, ECO not ended
   r18   5933fe1  10          detailed route,      --        --         --        37 (GR)         0    --          66,659
                              clean, stopped
   r19   5933fe1  10          ECO sign-off (GDS)   +0.138    0.0        +0.015    --              0    467,428     66,659
   r20   320d48d  10          sign-off (GDS),      +0.101    0.0        +0.035    37 (GR)         0    463,144     66,659
                              release 1.1          +0.138    0.0        +0.015    --              0    467,428
   r21   b5cec14  10          hold trace on r20    --        --         +0.035    --              --   463,144     66,659
                              (no new database)                         +0.015                         467,428
   r22   --       10          power breakdown of   --        --         --        --              --   463,144     66,659
                              r20 (no database)
   r23   97fec3e  10          global route,        -0.123    -0.9       --        38 (GR)         --   497,775     65,579
                              gated trial
   r24   58b1a7f  10          detailed route,      --        --         --        38 (GR)         0    --          65,579
                              gated, power read
   r25   a1f0943  10          closing ECO          +0.035    0.0        +0.038    --              --   --          66,659
                              (1.1 netlist)
   r26   56096d0  10          global route,        -0.136    -0.1       --        18 (GR)         --   --          51,710
                              mended trials
   r27   5b1690b  10          sign-off (GDS),      +0.159    0.0        +0.045    23 (GR)         0    394,722     51,701
                              both revisions
   r28   fcbfc13  10          sign-off (GDS),      +0.123    0.0        +0.011    11 (GR)         0    394,795     51,701
                              clean, both
   r29   dbcae34  10          sign-off (GDS),      +0.283    0.0        +0.005    30 (GR)         0    394,794     51,701
                              clean, both
   r30   d0d4d15  10          sign-off (GDS),      +0.283    0.0        +0.005    30 (GR)         0    394,794     51,701
                              cut off in ECO
   r31   d0d4d15  10          sign-off (GDS),      +0.283    0.0        +0.005    30 (GR)         0    394,794     51,701
                              clean, both, signed
   ====  =======  ==========  ===================  ========  =========  ========  ==============  ===  ==========  =======

The function checks of the testbench and mutants are in record r05. Run r06
compares floorplan variants at global route and sets the core size, and the
r06 row gives the variant that was taken.

In r07 timing is after global route and repair, with propagated clocks, and
the DRC column (*) is the router's count of 140,565 violations after its
third pass. Its fourth pass had not ended when the run was recorded.

Run r08 is the revised outline of 45% starting utilization (record r08),
with timing after global route and repair at ss and the hold figure at ff
with both corners in one session, which reads the AXI clock's ss latency
at ff. Run r08b is the same with routability-driven global placement,
judged at global route only. In r08 the DRC column (*) is the router's
count: none after eleven passes, then 77 in the route after antenna repair,
where it was stopped. Cells are the scan netlist's count from r08 on.

Run r09 is the first full pass of the revised outline (record r09): timing
is the sign-off command's, extracted, one corner a session; WNS and TNS are
setup at ss in func, and Hold is the worst of every mode at ff and tt (shift
mode at ff). Its DRC column is the sign-off DRC deck's count, and its area
is that of the final database without taps, fill and decaps. Runs r10a to
r10f are the placement trials of record r10, each judged at global route
with hold at ff read with both corners loaded; their area is given where
it was measured.

Run r11 is the flow with the soft blockage of r10c, stopped in its detailed
route. Runs r12a and r12b are the closure pass of record r12: shift-mode
hold repair, tap levelling on the global route and longer setup repair,
with timing and hold from the sign-off command as in r09 (Hold is the worst
of every mode and corner). r12a goes from the detailed route to GDS, r12b
through the route repair stage. Run r13 (record r13) reruns the route
repair from r12's detailed route with placement estimates under the SPEF
and two antenna rounds on the new wires, and is the first run recorded in
runs/signoff.csv since r09; its timing and hold are the sign-off command's.
Run r13e is the ECO revision built on r13 and signed off with its own
configuration (60 ps hold uncertainty, 1.0 ns transition cap). Run r14
(record r14) is r13's route repair database through the finish stage and
the closing ECO (the ECO stages with the base's own limits), and the first
run with SIGNOFF PASS for ``teds_demod``; its timing and hold are the
sign-off command's. Run r14e is the ECO revision of r14 in two ECO rounds,
signed off with its own configuration (SIGNOFF OPEN on 2 pins at
1.006 ns). Run r14f (record r15) is the ECO revision of r14 again, with a buffer
at the pin of each net over the repair target whose driver is the largest
of its family, and the first with SIGNOFF PASS for ``teds_demod_eco``.
Run r15 (record r15) is ``make signoff`` on a clean clone of commit
f44f20d with an empty build folder; its stage databases are r14's byte for
byte, and its sign-off run (SIGNOFF PASS) gives r14's figures.
Run r16 (record r16) is ``make signoff`` on a clean clone of commit
e86035d in r15's build folder: it reran the closing ECO and everything
after it, rebuilt r14 and r14f byte for byte, and both sign-off runs give
SIGNOFF PASS with their figures (first line the base, second the ECO
revision).
Run r17 (record r17) is ``make signoff`` on a clean clone of commit
9cb42f3 with an empty build folder, the first with the stages' timing read
one mode and corner a session and with every routed wire kept through the
incremental routes. It reached the base's GDS after 3 h 45 min, and the base's sign-off run
gave SIGNOFF PASS and renewed the base's figures in runs/signoff.csv; the
session's stop ended it in the ECO revision's first round.
Run r18 (record r18) is ``make signoff`` on a clean clone of commit
5933fe1 with an empty build folder and every core for the stages up to the
base's GDS; its databases are r17's byte for byte up to the detailed
route, where it was stopped, and its DRC column is the router's count.
Run r19 (record r18, section 3) is the ECO revision of commit 5933fe1,
its two rounds built on r17's final database, and signed off with its own
configuration.
Run r20 (record r20) is ``make signoff`` on a clean clone of commit
320d48d with an empty build folder, which ran in one piece to both
revisions' sign-off with the release bars, own checks and views; its
databases are r17's and r19's byte for byte (first line the base, second
the ECO revision). Commit 320d48d is release 1.1.
Run r21 (record r21) times the hold buffers of r20's two databases with
one corner a session and with both, and builds nothing; its Hold column
repeats the sign-off figures of the databases it read.
Run r22 (record r22) splits the sign-off power of r20's base by unit,
group, SRAM port and register bank, and builds nothing. It ran from the
commit that adds scripts/power_breakdown.py.
Run r23 (record r23) is the RTL of release 2.0 placed on the frozen
outline, with the trial trees of its record and the global route of the
one that met the cap; its Hold column is left out, since the stages still
read hold with both corners loaded, and its area is the placed one.
Run r24 (record r24) is r23 through the detailed route, where the sign-off
power check alone read 100.64 mW and the routed tree was read on extracted
wires; its DRC column is the router's count.
Run r25 (record r25) is release 1.1's netlist from the tree stage through
the closing ECO with hold repaired one corner a session; its timing is the
closing ECO's own read, one mode and corner a session, extracted.
Run r26 (record r26) is the set of trials that took the mended netlist to
the global route on release 1.1's outline and on the outline sized again;
its row gives the sized outline with the row cut, read at the global route
stage. Run r27 (record r27) is ``make signoff`` of both revisions of the
mended netlist; its row gives the base's sign-off figures, and its
overflow is that of the shift-mode stage's second session. Run r28
(record r28) is ``make signoff`` of main with the tap, antenna, levelling
and ECO transition mends from an empty build folder, with both sign-off
runs made by hand after it; its row gives the base's sign-off figures.
Run r29 (record r29) is ``make signoff`` of main with branch buffers on
the clock trunk from an empty build folder, whose release steps failed on
the record alone, with both revisions recorded after it; its row gives the
base's sign-off figures. Run r30 (record r31, section 1) is ``make
signoff`` of main with that record from an empty build folder: the base
reached SIGNOFF PASS with the release bars, and the machine was shut down
during the ECO revision's sign-off, so its ECO verdict was never read and
its build folder was lost. Run r31 (record r31) is the same target run
again from an empty build folder, whose two revisions reached SIGNOFF PASS
with the release bars; the databases of r30 and r31 are those of r29 to
the bit.

Area is standard-cell area. In r01 and r03 it is the synthesized or scan
netlist before repair, in r02 and r04 it is after repair and detailed
placement. Cells
are the synthesized netlist's count.

2. RTL Freeze
=============

RTL is frozen at commit 45713c4. Its last change stores the three fields of
each ``CARRIER_CFG`` register apart, because synthesis renumbered the bits of
the old 21-bit array and the sign-off rtl check of run r07 could not match
76 registers by name. The bench, coverage and mutant checks pass on it, and
its synthesis keeps every register name (66,449 cells). The routed run r07
predates that change, so the next full run is the first from the frozen RTL.
The outline of run r06, 2,477.6 um by 1,565.1 um, is fixed with it.
