.. ===========================================================================
.. r31_signed_layout.rst : clean layout of main, both revisions signed off
.. ===========================================================================

=================================================================
r31: Clean Layout of Main, Both Revisions Signed Off
=================================================================

1. Run
======

Run r31 is ``make signoff THREADS=8 SIDE_THREADS=7 GDS_THREADS=15`` in a
fresh clone of main at commit d0d4d15 with an empty build folder, with the
default ``RELEASE_FLAGS`` (``--release``). The flow is that of commit
dbcae34 (run r29, record r29); d0d4d15 adds only the record
(runs/signoff.csv) renewed from r29's databases. The target ran
uninterrupted from 03:19 to 05:57 (2 h 38 min) and ended with exit 0.

.. table:: Stage times of r31 (end of stage, from the databases' times)

   =====================================  ==========  =========
   Stage                                  Minutes     End
   =====================================  ==========  =========
   synthesis to power grid                1           03:20
   global placement                       12          03:32
   repair and detailed placement          5           03:37
   tree                                   1           03:39
   global route and shift-mode hold       4           03:43
   detailed route                         18          04:01
   route repair with antenna rounds       33          04:34
   finish, closing ECO, repair, route     13          04:46
   GDS                                    1           04:48
   ECO rounds and ECO GDS                 36          05:24
   ECO sign-off, own checks and views     34          05:57
   =====================================  ==========  =========

Run r30 was the same target, in a fresh clone of the same commit with an
empty build folder, started at 00:45 the same day. Its base reached
SIGNOFF PASS with the release bars (30 passed, record 18 of 18) and every
base own check passed, with the clock tree rows that section 4 gives for
the base. Its ECO revision reached GDS at 02:53 with the database that r29
and r31 give to the bit (7d2ab76490d36b2f). The machine was then shut
down during the ECO revision's sign-off: the ECO verdict and the ECO's own
checks of r30 were never read, and its build folder was lost. Run r31
repeats the target; every figure of this record is r31's.

The ECO rounds start once the base's GDS is written, beside the base's
sign-off, own checks and views, which took 7 of the 15 cores.

2. Layout
=========

The final databases are those of run r29 to the bit: sha256 b062aac00b9530e4
(base, build/flow/final.odb) and 7d2ab76490d36b2f (ECO, build/eco/final.odb),
as r29 read. The thread counts are pinned, and each stage's log gives the
same figures as r29's: 30 units of global-route overflow in the shift-mode
stage's second session after GRT-0183 on ``net11421``, setup -0.073 ns at ss
after the global route, and 0 violations after detailed route. The tree's
build and levelling are described in record r29, section 2.

3. Sign-off
===========

.. table:: Sign-off verdicts of the target's two steps (``--release``)

   ==========================  ======================================================================
   Revision                    Verdict
   ==========================  ======================================================================
   ``teds_demod``              SIGNOFF PASS, 30 passed, record 18 of 18
   ``teds_demod_eco``          SIGNOFF PASS, 31 passed, record 19 of 19
   ==========================  ======================================================================

Not applicable in the base: frozen, rebuilt, levels and faults. Not
applicable in the ECO: rebuilt, levels and faults.

.. table:: Sign-off figures of r31

   ==================================  ==================  ==================
   Figure                              Base                ECO
   ==================================  ==================  ==================
   setup WNS at ss                     +0.283 ns           +0.263 ns
   hold WNS at ff                      +0.005 ns           +0.015 ns
   power at the workload, tt           94.75 mW            95.08 mW
   IR drop, worst rail                 0.047%              0.046%
   clock-pin slew at tt                147.5 ps            146.9 ps
   DRC markers, LVS                    0, pass             0, pass
   ECO touch (sign-off goal)           --                  1.68% (157 added,
                                                           613 resized,
                                                           232 moved)
   ==================================  ==================  ==================

Report excerpts: runs/r31_base_reports.txt and runs/r31_eco_reports.txt,
made by scripts/signoff_excerpts.py from the two sign-off folders.

4. Own Checks
=============

Every own check of the target passed, and each bad input failed its
check. The clock tree check read, in func and shift mode alike apart from
the port deviation:

.. table:: Clock tree check of r31, routed and extracted

   ========  ======  ===========  =========  =======  ========  ==========  =========
   Revision  Corner  Earliest ns  Latest ns  Skew ns  Slew ns   Pin slew    Port dev
                                                                ns          ns (func)
   ========  ======  ===========  =========  =======  ========  ==========  =========
   Base      ss      2.483        2.998      0.515    0.649     0.249       0.282
   Base      ff      0.924        1.113      0.189    0.299     0.102       0.082
   Base      tt      1.398        1.699      0.301    0.426     0.147       0.141
   ECO       ss      2.482        2.988      0.506    0.649     0.248       0.287
   ECO       ff      0.926        1.116      0.190    0.300     0.102       0.081
   ECO       tt      1.396        1.694      0.298    0.426     0.147       0.144
   ========  ======  ===========  =========  =======  ========  ==========  =========

The other own checks: scan shift (8 chains of 494 to 495 flops, both
revisions), four-state, clock-gate, SRAM clock-stop, hold buffers (0.20%
base, 0.21% ECO), floorplan (44.97% starting utilization) and the ECO
touch check (806 of 59,714 base cells, 1.35%; 193 added, 613 resized, none
moved beyond 10 sites and one row, none removed). Both revisions wrote
their nine views and passed the views check.

5. Left Open
============

- The base's hold at ff is +0.005 ns (with its 40 ps of uncertainty), and
  the register clock-pin slew at tt is 147.5 ps against 150 ps: the
  smallest margins of the run.
- The global route overflow of 30 units stays in signoff/pending
  (routing_congestion); the detailed router clears it.
- The tree stage adds 85 delay cells; their power was not split out.
