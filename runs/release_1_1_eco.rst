Release 1.1: destination enable ECO
===================================

Release 1.1 adds ``DEST_ENABLE_LO`` and ``DEST_ENABLE_HI`` to the top as an
ECO of the release 1.0 top's routed database. These runs were made in one
build folder on 2026-12-23 and 24: the rebuild of release 1.0, four trials
of the ECO on the release top's detailed route (before its two timing
rounds), one probe on the routed partition, and four ECO runs on the
release top's final database, the last of which the sign-off runs of
release 1.1 judged (2026-12-24).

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
access points. Each try costs about 10 minutes, so the release stage
routes every signal net again (36,196) and lets the clock nets that the
ECO did not change keep their wires, as the second timing round of
release 1.0 did. The route stage keeps both modes (``TOP_ECO_REROUTE``)
and the retry on DRT-1231. The cause was found later, on the fourth run's
placement (The cause of DRT-1231, below).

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

The fourth run
--------------

Both misses of the third run were read on its own extraction with the
flow's STA (the figures equal sign-off's to 0.01 ps):

- The ``test_mode`` net ``net11570`` runs from one BUFx16f to 33 root
  clock gates and two buffers across a 70 by 35 um area, on 238 um of wire,
  most of it on M2 and M3 (36 and 124 um). Its driver's output slew is
  47.8 ps and its far loads see 325.5 ps: the wire's resistance, not the
  driver, sets the slew. Release 1.0's own extraction read 318.0 ps on the
  same pin, and of its start nets only this one was over 300 ps; the
  next was a root flop's scan output (``_02355_``, 296.3 ps, 302.7 ps after
  the third run's route). Laying every signal net again moved these nets
  by 2 to 2.5%.
- The ``DEST_ENABLE`` gates' outputs carry 24 fF (15.7 fF of pins, 8.7 fF
  of wire); the x4 gate's own output slew was 54.2 ps and its worst flop
  60.08 ps at TT. With the x5 gate swapped in on the same extraction, the
  worst flop read 52.9 ps.

The ECO stage now, before its own edits and on the release's extraction:

- splits each start net whose worst load is over 0.29 ns at any corner
  (``TOP_ENABLE_SPLIT_SLEW``; 10% under the limit, against the 2.5% that
  the reroute moved a net) into groups of up to eight loads, split in
  halves along the longer side, each behind a BUFx4f at its centre, or,
  for one group, halfway between the driver and the loads. Two nets met
  it: ``net11570`` (6 groups) and ``_02355_`` (one group), 7 buffers;
- gives each start scan input under 10 ps of hold a buffer in front
  (``TOP_ENABLE_START_HOLD_MARGIN``). One met it: the root flop scan input
  ``g_root[5].u_root.age[10]``, +8.8 ps in release 1.0 and +2.0 ps after
  the third run's route;
- gates each enable word with an ICGx5 in place of an ICGx4;
- repairs on placement estimates with a 20% slew margin in place of 15%,
  since the new reset nets to the root gates came out of the third run's
  route 7.5% under the limit (87 repair buffers, 73 before).

=====================================  ==========
Item                                   Count
=====================================  ==========
Cells added                            994
Cells removed, resized or moved        0
Of the added: enable flops             64
Clock gates (ICGx5)                    2
Repeaters on the enables               223
Repair buffers                         87
Split buffers on start nets            7
Hold buffers, start scan input         1
Hold buffers, new flops                3
Scan enable buffers                    2
Spare cells (18 groups along the       342, with
spine)                                 18 tie cells
Fill taken out and laid again          1,163,748
Nets changed by the ECO                790
Nets routed again                      36,293 (every signal net)
Router violations                      0
=====================================  ==========

The ECO placement took 3.9 minutes and the route 28.2 minutes on 8
threads. The flow's extracted timing after the finish stage: +68.4 ps
setup at SS, +5.9 ps hold at FF (+21.1 ps at SS). The scan shift
simulation of the top first stopped on the new cell (no model of ICGx5 in
the netlist simulations' cell models, MODMISSING); the model was added and
the simulation passed.

Sign-off of the fourth run
--------------------------

::

    SIGNOFF PASS ecs_top: 31 passed; not applicable: antenna, rebuilt, record
    slew/func/SS: 0 pins over; worst g_root[52].eco_enable/A 0.3028 ns (at most 0.32)
    slew/func/FF: 0 pins over; worst g_root[52].eco_enable/A 0.3049 ns (at most 0.32)
    clocks slew/func/TT: 52.028 ps (at most 60), u_regs.dest_enable[16]$_DFF_P_/CLK; 0 of 6526 pins over
    setup/func/SS: 0.057082 ns, scan_in[85] to u_apb.address[4]$_DFFE_PP_/SI
    hold/func/FF: 0.005881 ns, u_regs.mbist_result_held[15]$_SDFF_PN0_/QN to u_regs.dest_enable[20]$_DFF_P_/SI
    frozen: ports, pins, pin_order, outline, placement 0 changes

The whole run with ``--record`` took 50 minutes on 6 cores (drc the
longest at 2,993 s). ``signoff run --release`` then passed at both
levels on the same build, each in a folder of its own: the partition
SIGNOFF PASS with 30 checks passed and the top with 32, the lock check
among them at both.

===========================  ====================  ====================
Figure                       Third run             Fourth run
===========================  ====================  ====================
Pins over the slew limit     4 (worst 0.3255 ns)   0 (worst 0.3049 ns)
Clock slew at TT             60.083 ps             52.028 ps
Top setup SS, hold FF        +56.2 ps, +2.0 ps     +57.1 ps, +5.9 ps
Flat func SS setup, FF hold  +47.0 ps, +2.0 ps     +48.8 ps, +5.9 ps
===========================  ====================  ====================

The cause of DRT-1231
---------------------

Read from the detailed router's source (how a worker sets up its nets)
and shown on the fourth run's placement database (``enable_eco.odb``),
in a scratch folder, with a copy of the route stage that leaves a stopped
instance's clock net alone:

- While any net keeps its wires, the router's first three iterations run
  in its incremental mode. A worker then takes every net that keeps wires
  inside its box and finds that net's pins where the wire's ends and vias
  touch a pin shape inside the box. For each pin so found it needs one of
  the pin's access points inside the same box, and stops with DRT-1231
  when none lies there.
- The scan enable and scan input pins of SDFHx1 include an M2 bar about
  1 um long. Release 1.0's route meets some of them on that bar, by a
  VIA23 or an M2 wire end, up to 1 um from the pin's access point.
- The first stop, ``g_root[10].u_root.grant_ingress[0]`` SE: the scan
  enable net's M2 wire ends on the bar at x = 299.250 um, and the pin's
  access point lies at x = 299.241 um. At iteration 0 a worker is 7 gcells
  of 0.57 um, so 299.250 um (75 times 3.99 um) is a worker's edge: the
  worker to its right holds the wire's end on the pin but not the access
  point, 9 nm to the left. The other stopped scan enables are met the same
  way: ``offer_ingress[17]`` by a VIA23 on the bar at x = 264.141 um, its
  access point at 265.113 um; ``win[2]`` by an M2 end at 323.190 um, its
  access point at 324.189 um; ``age[21]`` by a VIA23 at 319.725 um, its
  access point at 320.193 um.
- The ECO did not move these access points: a new pin access analysis of
  the ECO's database gives every old cell's pin the preferred access
  point stored by release 1.0's route, but for 4 of 118,617 pins (two
  INVx1 and two OA211x2, none of them stopped). The wires on the bars are
  release 1.0's own. A route of every signal net never meets them, since
  it lays each of those nets again from its access points; only the clock
  nets keep their wires there.

``scripts/eco_kept_nets.tcl`` lists, before the route, the nets that keep
their wires and touch one of their own pins' M2 shapes outside the gcell
of its access point (1,250 signal nets and 12 gate clock nets on the
fourth run's placement), and those whose M2 overlaps an M2 shape of a
cell that the ECO added (97 signal nets; the new flops' bars and the
clock gates' pins lie under M2 wires that passed over the free rows). It
lists the 1,343 signal nets among them; clock nets, which have no guides,
are counted and not listed. Three changed-nets-only routes on 4 threads,
beside other runs: the 790 changed nets and the 1,343 listed; the same
and the 63 kept signal nets named by that route's markers after
iteration 7; and the 2,133 and every kept signal net with M2 to M4 wire
within 1 um of an added cell (``HALO=1000``).

===============  ======  ===================================================
Nets routed      Time    Result
===============  ======  ===================================================
2,133            56 min  no DRT-1231; 19,002 markers after iteration 0,
                         1,521 after 1, 100 after 7, 84 after 12: stopped,
                         not converging. After 7, 58 were M2 shorts between
                         a routed and a kept net, at the new register bank
                         (x 0 to 20 um) and the spine's centre (260 to
                         300 um)
2,196            62 min  no DRT-1231; 2 markers left after the last
                         iteration: a kept clock leaf over the new flop
                         ``u_regs.dest_enable[62]`` on M2, and one M4 short
8,370 (halo)     52 min  no DRT-1231, 0 router and 0 antenna violations
===============  ======  ===================================================

The flow's finish stage on the third route's database read +67.6 ps
setup and +21.8 ps hold at SS and +5.6 ps hold at FF, against +68.4,
+21.1 and +5.9 ps for the release's route of every signal net (36,293
nets, 28.2 minutes on 8 threads), and ``clk_trunk_4`` extracted at the
same 28.75 fF. So routing fewer nets gains no timing here, and the
released database, routed and signed off with every signal net laid
again, stays as it is. Adopting the list and the halo in the route stage
needs a new route, both sign-off runs and a clean run; it is open.

Setup moved from release 1.0
----------------------------

The top's worst setup at SS is the same path in both releases:
``scan_in[85]`` into ``u_apb.address[4]`` under the flow's bound of one
core period, whose input delay counts from the registers' mean clock
arrival (``at_mean_arrival clk``). The data path is 18.8 ps in both. The
mean arrival at SS, read with the sign-off command's SDC helper on each
release's own extraction, rose from 546.4 ps to 571.0 ps, and the slack
fell by the same 25.7 ps (+82.8 to +57.1 ps, equal to sign-off's). On the
reference register's path the clock trunk stages are slower (trunk 4
47.4 to 56.5 ps, west arm 0 44.9 to 51.1 ps), on the same wires: the
trunk nets kept their wires, but their extracted capacitance rose
(``clk_trunk_4`` 19.3 to 28.8 fF, ``clk_trunk_3`` 9.2 to 12.9 fF,
``clk_tap_1`` 6.7 to 9.7 fF). The route stage lifts the non-default rule
of the kept clock nets while the router runs (see above), and the router
writes those nets' wires back without it: the DEF of release 1.1 draws
every piece of ``clk_trunk_4`` as ``TAPER`` (the layer's default width),
on the same points, layers and vias where release 1.0 drew it at the
``clock_trunk`` rule's width, and the net's rule, put back after the
route, does not widen them again. In the extraction, the trunk's coupling
to itself rose from 6.1 to 17.4 fF and its coupling to other nets from
0.9 to 2.6 fF. A scratch route that laid 8,370 nets in place of every
signal net (The cause of DRT-1231, above) gave ``clk_trunk_4`` the same
28.75 fF, so the rise comes from the trunk's own redrawn wires and not
from signal nets laid beside it; an earlier reading of this record
blamed the latter. The insertion of every ``clk`` register rose alike (flat, top registers at SS
567.9 to 644.5 ps against 547.5 to 615.4 ps), so register to register
paths are not hurt; the port budgets move with the mean, and sign-off's
port skew check passes (32.4 ps against 58.8 ps at SS).

Whatever failed or went unchecked
---------------------------------

- The first stream of the patched top lacked the partition's abstract, so
  the mirrored row's four copies landed 91 um from their places, and
  sign-off's LVS failed (8 cells differ). The GDS stage now copies the
  abstract first.
- The partition's frozen check refused its final database as its own start
  ("frozen.start is the final layout itself"); it now starts from the
  release's DEF.
- Before the cause was found (next section), on
  the fourth run's placement, changed-nets-only tries (6 threads, in a
  scratch folder, with a copy of the route stage that leaves the stopped
  instance's clock net alone) stopped with DRT-1231 at a new root flop pin
  each time: ``g_root[10].u_root.grant_ingress[0]`` SE after 586 s (first
  iteration), ``g_root[57].u_root.offer_ingress[17]`` SI after 984 s
  (second iteration, 11,111 markers after the first), and
  ``g_root[23].u_root.offer_ingress[15]`` SI after 942 s (third
  iteration; 11,150 markers after the first, 941 after the second). None
  of these five stopped instances (the two of the trials included) has a
  cell of the ECO beside it: every cell within 0.2 um across and one row
  up or down is a release 1.0 cell. The route stage's own retry adds the
  stopped instance's clock net too, which has no guides, so that retry
  stops at once (``eco_route: the changed net ... has no guides``); with
  every signal net routed again it is not reached, and it is not mended in
  this release.
- Lifting the kept clock nets' rule while the router runs makes the
  router write their wires back at the default width (``TAPER`` in the
  DEF): the 15 kept nets with a rule, the clock trunk among them, lost
  their non-default width in release 1.1's layout. The trunk's capacitance
  rose by up to 49% and the mean clock arrival by 24.6 ps at SS. Sign-off
  passes (clock slew 52.0 ps at TT, port skew 32.4 ps against 58.8 ps),
  and its routing check does not hold a net to its rule's width. Not
  mended in this release: the route stage would have to keep the rule on
  the kept nets and clear the router's spacing markers on them (the
  partition probe above), or write the rule back onto each wire path.
- Own checks on the fourth run, all PASS: scan shift through the 86 chains
  (longest 500), MBIST through the top's APB, the view pin check, the
  instance count, flat timing in func, shift and MBIST at SS and FF, the
  clock tree report, the summed drop (1.458% VDD, 1.646% VSS) and at 1.25
  times the power (1.823%, 2.058%), and the hand-off with its manifest.
