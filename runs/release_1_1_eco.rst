Release 1.1: destination enable ECO
===================================

Release 1.1 adds ``DEST_ENABLE_LO`` and ``DEST_ENABLE_HI`` to the top as an
ECO of the release 1.0 top's routed database. These runs were made in one
build folder on 2026-12-23 and 24: the rebuild of release 1.0, four trials
of the ECO on the release top's detailed route (before its two timing
rounds), one probe on the routed partition, and the ECO run on the release
top's final database that the sign-off runs judged.

Release 1.0 rebuilt
-------------------

``make release-1.0`` unpacked commit ec513c1 into ``build/release_1.0`` and
built both levels there with that commit's own make, then held eight views
to the checksums that the clean sign-off run of release 1.0 recorded:

::

    release_match: ecs_partition/final.v (ecs_partition.v) a06e6aa9fd2f71eb against a06e6aa9fd2f71eb: equal
    release_match: ecs_partition/final.def (ecs_partition.def) 6d2cf8c4a8ae70dd against 6d2cf8c4a8ae70dd: equal
    ...
    release_match: ecs_top/final.v (ecs_top.v) 353e92f85b81470f against 353e92f85b81470f: equal
    release_match: ecs_top/final.def (ecs_top.def) 7d3187d257c8dc20 against 7d3187d257c8dc20: equal
    release_match: PASS all 8 views equal the record

Stage times: partition route 41.5 min, top global route 20.6 min, detailed
route 30.6 min, the two timing rounds 29.7 and 26.5 min; about 2 h 45 min
from an empty folder to the top's views.

Trials on the release top's detailed route
------------------------------------------

Each trial ran ``flow/top_enable_eco.tcl`` on ``route.odb`` of the release
build with its own extraction, and each failure was fixed in the script
before the next.

- The register block's ``running`` flag has no register of its own:
  synthesis merged it with ``u_rate.g_lane[1].stage1_valid``, and the reset
  tree has no net named ``core_rst_n``. The script now collects the reset
  tree from the cell after the synchronizer, through buffers and inverters,
  and takes the one scan flop whose input is a net of that tree as
  ``running``. Its net's class is the reset's true polarity.
- One of the 512 AND gates ahead of ``offer_valid`` (root 37, partition 5)
  sits behind a repair buffer. The script walks back through buffers.
- With the clock gates on the nearest leaf net, the shift path into the
  first new flop of each chain run missed hold by up to 76 ps on placement
  estimates, because the gated flops were clocked a gate's delay late. With
  the gates one level up, on the net that feeds that leaf's buffer, the
  worst was -17 ps, which three hold buffers cured.
- Unbuffered, the 270 um from the enable flops to the root arbiters missed
  setup at SS by up to 146 ps on placement estimates. A repeater every
  70 um (223 in all) gives the paths through the root gates +72 ps on the
  same estimates.
- The chains nearest the west end (72 to 74) hold only 30 more flops, and
  the rest run through the root region, 270 um away. The new flops first
  took the scan enable of their chain's anchor there, which dragged root
  leaf nets to the west end; they now take the nearest scan flop's leaf.
  The west chains are filled first, up to 500, so that four runs hang on
  root chains (two wires across the spine each).
- Taking the anchor's output left a 1.0 hold buffer (``hold13657``)
  driving nothing. A run now takes the net that fed the next stage, hold
  buffers included.

Routing the changed nets alone
------------------------------

The route stage clears the guides of every net that it does not route, so
that the router leaves those nets' wires alone. A probe on the routed
partition (a scan enable leaf of 24 loads split by one buffer, two nets
routed) ended with 464 spacing markers, every one on a clock net with a
non-default rule beside a rail: the router checks a kept wire against its
net's doubled spacing over its whole length, while the tree's own routing
tapered it at the pins. With the rules lifted on the kept nets during the
route and put back after it, the same probe ended with 0.

On the top, routing the 667 changed nets alone stopped both times with
DRT-1231 at iteration 0:

::

    [ERROR DRT-1231] Pin g_root\[25\].u_root.win\[2\]$_SDFF_PN0_/SE does not have access point
    (second try, with that flop's five nets routed again)
    [ERROR DRT-1231] Pin g_root\[46\].u_root.age\[21\]$_SDFF_PN1_/SE does not have access point

Neither pin's net was among the changed ones: both are root arbiter flops'
scan enables that kept their wires. The router's worker takes a pin's
access points only inside its own box, and stops when none lies there. On
a net that keeps its wires the pin is met by the wire rather than by a
guide, which appears to put such a pin in a worker that holds none of its
access points; this was read from the router's source and not proved. How
many such pins the top has was not found. Each try costs about 10 minutes,
so the release stage routes every signal net again (36,196) and lets the
clock nets that the ECO did not change keep their wires, as the second
timing round of release 1.0 did. The route stage keeps both modes
(``TOP_ECO_REROUTE``) and the retry on DRT-1231.

The ECO run
-----------

The first ECO run on the release top's final database routed clean, but
sign-off's electrical check found 503 pins over the slew limit at SS
(worst ``u_regs.dest_enable[49]`` scan input, 0.81 ns against 0.32 ns, at
the end of a 270 um scan hop) and one output over its capacitance limit.
The new control nets drove up to 66 loads from one cell, and the four
scan runs on root chains hung 270 um from their chains. The stage now runs
``repair_design`` on placement estimates with a 15% slew margin before its
hold check (139 buffers in the second run, 73 in the third, no violation
left on the estimates). The repair
resized one start cell, which got its own cell back so that it keeps its
place. A first try held every start cell with ``dont_touch``, and the
repair then stopped with RSZ-3006, since it cannot buffer a net whose loads
are held.

The second run's sign-off found 109 pins over the limit at SS, worst
0.353 ns, all of them missed by the repair on its placement estimates: 44
on the west scan enable leaf, which all 64 new flops had joined, and 65 on
the root gates' outputs, each of which drives eight AND gates across the
root region (up to 16 ps over). The new flops now take their scan enable
through a buffer per word, and the root gates are of the x4 size. Every
other check of that run passed, timing in every mode among them.

The third run (``make gds-top`` after ``make release-1.0``):

=====================================  ==========
Item                                   Count
=====================================  ==========
Cells added                            972
Cells removed, resized or moved        0
Of the added: enable flops             64
Clock gates                            2
Repeaters on the enables               223
Repair buffers                         73
Scan enable buffers                    2
Spare cells (18 groups along the       342, with
spine)                                 18 tie cells
Hold buffers                           3
Fill taken out and laid again          1,163,748
Nets changed by the ECO                758
Nets routed again                      36,271 (every signal net)
Router violations                      0
=====================================  ==========

The ECO placement took 3.5 minutes and the route 29.6 minutes on 8
threads. The flow's own extracted timing after the finish stage (the mode
pins free, so every mode's paths at once) was +70.7 ps setup at SS and
+2.0 ps hold at FF (+13.8 ps at SS).

Sign-off of the third run
-------------------------

::

    SIGNOFF PASS ecs_partition: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL ecs_top (not signed off): 29 passed; failed: clocks, electrical; not applicable: antenna, rebuilt, record
    fail slew/func/SS: 4 pins over; worst g_root[11].u_root.u_age_gate.u_icg/SE 0.3255 ns (at most 0.32), wire11583/A 0.325 ns (at most 0.32)
    fail slew/func/TT: 60.083 ps (at most 60), u_regs.dest_enable[14]$_DFF_P_/CLK; 1 of 6526 pins over
    frozen: ports, pins, pin_order, outline, placement 0 changes; cells_added 972, cells_removed 0,
            cells_resized 0, cells_moved 0, nets_rerouted 25536

===========================  ====================  ====================
Figure                       Second run            Third run
===========================  ====================  ====================
Pins over the slew limit     503 (worst 0.81 ns)   4 (worst 0.3255 ns)
Clock slew                   passed                60.083 ps at TT
Top setup SS, hold FF        passed                +56.2 ps, +2.0 ps
===========================  ====================  ====================

The four slew pins lie on the ``test_mode`` net to the root arbiters'
clock gates, which the ECO did not touch and which stood at 0.318 ns in
release 1.0; laying every signal net again moved it over. The clock slew
pin hangs on the ``DEST_ENABLE_HI`` clock gate, which drives its 32 flops
with no clock buffer. Both stand in ``signoff/pending``; the pending file
was written after the run, so the run reads FAIL and not OPEN.

Whatever failed or went unchecked
---------------------------------

- The first stream of the patched top lacked the partition's abstract, so
  the mirrored row's four copies landed 91 um from their places, and
  sign-off's LVS failed (8 cells differ). The GDS stage now copies the
  abstract first.
- The partition's frozen check refused its final database as its own start
  ("frozen.start is the final layout itself"); it now starts from the
  release's DEF.
- The number of pins that stop a changed-nets-only route is unknown.
- Flat timing in the shift and MBIST modes and the clock tree report of
  release 1.1 were not run to the end before this record was written. The
  drop at 1.25 times the power (summed 1.823% VDD, 2.058% VSS) and the
  hand-off with its manifest passed.
