Clean sign-off run of release 1.1
=================================

One ``make signoff`` of commit 39880a1, the release commit of release 1.1,
ran from a fresh clone with a new, empty build folder and an empty home
folder, on 2026-12-24 from 14:41:54 to 19:52:37 UTC (5 h 11 min), with
8 router threads, 6 sign-off cores and the locked limits beside the
clone, without a stop. It rebuilt release 1.0 from commit ec513c1 (both
levels, from the RTL to GDS and views), held it to the release record,
ran the destination enable ECO, its route, finish, GDS and views, the
top's synthesis of the release 1.1 RTL, both sign-off runs with their
simulations, and every own check. ``make`` ended with exit 0:

::

    18:30:48 SIGNOFF PASS ecs_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    19:31:32 SIGNOFF PASS ecs_top: 32 passed; not applicable: antenna, rebuilt
    19:52:37 signoff: both levels SIGNOFF PASS and every own check passed
    clean: make exit 0 end 2026-12-24T19:52:37Z

The machine ran other work beside it from 14:43 (changed-nets-only route
trials on 4 threads, two of them side by side from 17:42 to 18:44, in a
scratch folder; run record on the release 1.1 ECO, The cause of
DRT-1231), so the times are long.

Stages
------

Times are wall times from each stage's own timing line, or from the log's
time stamps where a stage prints none.

=====================================  ==========  ==========================================
Stage                                  Time        Output
=====================================  ==========  ==========================================
Release 1.0 partition synthesis        45 s        
Floorplan, scan swap, grid             26 s
Placement and scan stitch              1.5 min
Clock tree                             1.4 min
Route                                  43.0 min    0 router violations
Finish, GDS, LEF and views             2.7 min
Release 1.0 top synthesis              37 s
Floorplan to clock tree                9.4 min
Global route                           21.7 min
Detailed route                         30.8 min
First ECO round                        34.2 min
Second ECO round                       32.1 min
Finish, GDS, LEF and views             5.6 min
Release record check                   0 s         all 8 views equal the record
Top synthesis of the 1.1 RTL           46 s        equal to the repository's ``synth.v``
Enable ECO placement                   4.0 min     994 cells added, 0 removed, resized or moved
Enable ECO route                       33.8 min    36,293 nets routed again, 0 violations
Finish, GDS, LEF and views             6.0 min
Partition sign-off and simulations     19 min      beside the top's build, done at 15:51:
                                                   SIGNOFF PASS, 30 passed; scan, MBIST, reset PASS
Top simulations                        12.4 min    beside the top's sign-off: scan shift (86 chains,
                                                   longest 500), MBIST through the APB, view pins PASS
Top sign-off                           60.7 min    SIGNOFF PASS, 32 passed
Summed drop, hand-off, clock tree,     21.1 min    all PASS
drop at 1.25 times, flat timing
=====================================  ==========  ==========================================

From the empty folder to the top's views of release 1.1 took 3 h 49 min
(14:42 to 18:31).

Against the repository's build of the same flow (the ECO's fourth run),
by SHA-256: the top's ``final.v``, ``final.def``, ``scan_chains.txt``, the
ECO's change counts, the LEF, the FF timing view, ``synth.v`` and the
release 1.0 top's ``final.def`` are equal; ``final.spef`` differs only in
its ``*DATE`` line.

Verdicts
--------

=========  ===================================  ======================================================
Level      Verdict                              Main figures
=========  ===================================  ======================================================
partition  SIGNOFF PASS, 30 passed (lock and    setup +68.2 ps at SS, hold +9.0 ps at FF, drop 0.588%
           frozen among them)                   VDD and 0.548% VSS (the release 1.0 partition)
top        SIGNOFF PASS, 32 passed (lock,       setup +57.1 ps at SS, hold +5.9 ps at FF, worst slew
           frozen, levels, goals and faults     0.3049 ns, clock slew 52.0 ps at TT, drop 0.871% VDD and
           among them)                          1.098% VSS, 465.6 mW
=========  ===================================  ======================================================

Own checks: summed drop 1.458% VDD and 1.646% VSS; at 1.25 times the
power 1.823% and 2.058% against 3%; flat timing, worst of all modes,
+48.3 ps setup at SS (mbist) and +5.9 ps hold at FF; scan shift through
86 chains, MBIST on the partition and through the top's APB, the
four-state reset run, the clock tree report, the view pin check, the
instance count and the hand-off manifest all PASS.

Earlier two-pass run
--------------------

One ``make signoff`` of commit 97abba5 ran from a fresh clone, with a new,
empty build folder, an empty home folder, 8 router threads and 6 sign-off
cores, on 2026-12-24 from 07:04 UTC, with the locked limits beside the
clone. It rebuilt release 1.0 from commit ec513c1 (both levels, from the
RTL to GDS and views), held it to the release record, ran the destination
enable ECO, its route, finish, GDS and views, and the partition's sign-off
and simulations. The top's sign-off then stopped three checks with ERROR:
``make signoff`` had not built the top's synthesized netlist of the
release 1.1 RTL (``files.synth``), which the repository's own build held
from an earlier hand run of ``make synth-top``. Commit 9662563 adds
``synth-top`` to ``make signoff``. The same clone, moved to that commit,
ran ``make signoff`` again in the same build folder: it built the top's
synthesis (31 s), found every other stage up to date, and ran both
sign-off runs and every own check again.

So this is not one uninterrupted clean run of the final commit: the base,
the ECO and the partition's sign-off come from the first pass, and the
top's synthesis, both sign-off runs and the own checks from the second.
The single clean run above replaces it.

Stages of the first pass
~~~~~~~~~~~~~~~~~~~~~~~~

Times are wall times from each stage's own timing line, or from the log's
time stamps where a stage prints none. The machine ran other work beside
it (sign-off runs of the repository's build on 4 to 6 cores, and route
tries on 6 threads), so the times are long.

=====================================  ==========  ==========================================
Stage                                  Time        Output
=====================================  ==========  ==========================================
Release 1.0 partition synthesis        43 s        31,618 cells
Floorplan, scan swap, grid             23 s
Placement and scan stitch              1.5 min
Clock tree                             1.5 min
Route                                  44.2 min    0 router violations
Finish, GDS, LEF and views             2.6 min
Release 1.0 top synthesis              34 s
Floorplan, scan swap, grid             2.7 min
Placement and scan stitch              2.5 min
Clock tree                             3.2 min
Global route                           21.5 min
Detailed route                         28.1 min
First ECO round                        31.6 min
Second ECO round                       29.8 min
Finish, GDS, LEF and views             4.5 min
Release record check                   0 s         all 8 views equal the record
Enable ECO placement                   3.1 min     994 cells added, 0 removed, resized or moved
Enable ECO route                       24.3 min    36,293 nets routed again, 0 violations
Finish, GDS, LEF and views             4.9 min
Partition sign-off and simulations     beside the top's build, done by 10:31   SIGNOFF PASS, 30 passed; scan, MBIST, reset PASS
Top sign-off                           stopped     size, equiv and gatesim: no file build/ecs_top/synth.v
=====================================  ==========  ==========================================

From the empty folder to the top's views of release 1.1 took 3 h 28 min
(07:04 to 10:32).

The first pass's top, against the repository's build of the same commit
(the ECO's fourth run), by SHA-256: ``final.v``, ``final.def``,
``scan_chains.txt``, the ECO's change counts, the LEF and the FF timing
view are equal. The second pass's top synthesis equals the repository's
``synth.v``.

Second pass
~~~~~~~~~~~

The second pass, at commit 9662563, 10:43 to 12:10 UTC (87 minutes):

=====================================  ==========  ==========================================
Stage                                  Time        Output
=====================================  ==========  ==========================================
Release 1.0, ECO, GDS and views        0 s         up to date, nothing rebuilt
Top synthesis of the 1.1 RTL           31 s        equal to the repository's ``synth.v``
Partition sign-off and simulations     14.9 min    SIGNOFF PASS, 30 passed; scan shift (9 chains), MBIST, reset PASS
Top sign-off, with the top's           52.8 min    SIGNOFF PASS, 32 passed; scan shift (86 chains, longest 500),
simulations beside it                              MBIST through the APB, view pins, instance count PASS
Summed drop, flat timing, clock        18.8 min    all PASS
tree, drop at 1.25 times, hand-off
=====================================  ==========  ==========================================

::

    10:58:13 SIGNOFF PASS ecs_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
    11:51:01 SIGNOFF PASS ecs_top: 32 passed; not applicable: antenna, rebuilt
    12:09:55 signoff: both levels SIGNOFF PASS and every own check passed
    clean: make exit 0 end 2026-12-24T12:09:55Z

Verdicts of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===================================  ======================================================
Level      Verdict                              Main figures
=========  ===================================  ======================================================
partition  SIGNOFF PASS, 30 passed (lock and    setup +68.2 ps at SS, hold +9.0 ps at FF, drop 0.588%
           frozen among them)                   VDD and 0.548% VSS (the release 1.0 partition)
top        SIGNOFF PASS, 32 passed (lock,       setup +57.1 ps at SS, hold +5.9 ps at FF, worst slew
           frozen, levels, goals and faults     0.3049 ns, clock slew 52.0 ps at TT, drop 0.871% VDD and
           among them)                          1.098% VSS, 465.6 mW
=========  ===================================  ======================================================

Own checks: summed drop 1.458% VDD and 1.646% VSS; at 1.25 times the
power 1.823% and 2.058% against 3%; flat timing, worst of all modes,
+48.3 ps setup at SS (mbist) and +5.9 ps hold at FF; scan shift through
86 chains, MBIST on the partition and through the top's APB, the
four-state reset run, the clock tree report, the view pin check, the
instance count and the hand-off manifest all PASS. Every figure equals the
repository's build of the same commit (the ECO's fourth run).
