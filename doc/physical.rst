Physical plan
=============

The scheduler is laid out as eight copies of the hardened partition in two
rows of four, with the top's logic on a spine between the rows. The top row
is placed R0 and the bottom row MX, so that every partition's outer edge,
which holds its wheel macros and ingress pins, faces a die edge. This
document derives the sizes of both levels and gives their pins, clocks and
power grids. Figures name the run that made them.

Partition
---------

Size
~~~~

The first synthesis at two lookup ports gave 31,626 cells of 3,634 um2,
with 2,247 um2 of wheel macros. Scan flops, taps and placement buffers add
about 6% of area, so the core was sized from that synthesized area to
reach 54% utilization of cells, taps and macros after placement: 129.006 x
90.180 um (2,389 sites by 334 rows) inside a die of 130.086 x 91.260 um,
with its long edge facing the spine. That run's placement measured 54.1%.

Both outlines are frozen with the RTL of release 1.0 at commit 3a14b22, and
the floorplan takes the partition's core from the settings. The arbiter's
mend of row F1 (Design review) grows the partition's synthesis
(``make synth-partition``) to 33,683 cells of 3,814 um2, and the placed
run (``make place-partition``) measures 55.7% at the same outline, within
the floorplan check's 54% +/- 2 points. Release 1.1 changed the top's RTL
by a change request (destination enable) and kept both outlines. The
partition's
die of 130.086 x 91.260 um (11,872 um2) and the top's die of 557.3 x
245.7 um (136,937 um2) are held by the sign-off goals ``die_area_um2``,
at most 11,900 um2 for the partition and 137,300 um2 for the top. A change
of either outline is a change of the specification's limits, not of the
flow.

Macros and logic
~~~~~~~~~~~~~~~~

The eight ``fakeregfile_128x64`` macros (8.36 x 33.6 um, pins on the west
edge on M4) stand in one row flush with the outer edge, as four
face-to-face pairs. The western macro of each pair is mirrored (MY), so
both pin edges face a 12 um channel that holds the two wheels' read and
write logic. Each macro keeps a 1 um blockage. Below the macro row lie the
ingress bitmaps and pickers, then the interval table and lookup ports, then
the 64 destination arbiters with the candidate and win registers along the
spine edge.

Pins
~~~~

Ingress pins (``ing_*``) are on the outer edge on M5, each ingress above its
own macro pair. All other pins are on the spine edge on M5 and M3 in
destination order (``cand_valid[d]``, ``cand_ingress[3d +: 3]`` and
``win[d]`` together), with ``clk`` at the middle. M5 pins avoid the tracks
of the M5 straps. Signals use M1 to M6 only.

Port budgets
~~~~~~~~~~~~

The partition's budgets come from the top's, measured from the mean clock
arrival at the registers.

==============================  ==========  ===========================================================
Ports                           Budget      Derivation
==============================  ==========  ===========================================================
``ing_*`` in, ``ing_ready``     530 ps      the top's 470 ps, plus about 60 ps of port buffer and wire in
                                            the 3 um band between the die edge and the partition
``cand_*`` out, ``win`` in      700 ps      the wire along the spine to the root arbiters at its centre,
                                            up to about 280 um with repeaters, and the top register's setup
``ivl_*``, ``mbist_*``,         700 ps      the same spine distance from the top's spine registers
``rst_n`` in, results out
Every port in ``shift``         5.5 ns      the top's 5 ns plus its wiring to the partition
==============================  ==========  ===========================================================

Every spine port is registered inside the partition, so the 476 ps left
inside it covers a clock-to-output or a setup time and the wire to the pin.

Power grid
~~~~~~~~~~

Pitches are given from a strap to the next of the other rail and between
straps of one rail. The metal share is the straps' share of the layer's
width, and the track share counts every track whose wire would stand nearer
to a strap than the 72 nm that wide metal needs on M4 to M7 (tracks of
0.048 um on M5 and 0.064 um on M6 and M7).

============  ==========  ===========  ===========  ======  =========================
Layer         Width (um)  Pitch to     Pitch in     Metal   Tracks
                          other rail   rail (um)
                          (um)
============  ==========  ===========  ===========  ======  =========================
M1, M2        0.018       0.27         0.54         6.7%    one M2 track in seven
M5            0.216       2.7          5.4          8.0%    14.2%
M5 (over      0.216       0.675        1.35         32%     57% over the macros, into
macros)                                                     their M4 stripes
M6            0.544       6.0          12.0         9.1%    12.0%
M6 (north)    0.544       --           --           --      one VSS strap 1.5 um
                                                            above the last VDD
============  ==========  ===========  ===========  ======  =========================

The macro grid's M5 straps reach the macros' 96 nm M4 stripes through one
row of V4 cuts, 0.216 x 0.024 um, under an M4 pad of 0.216 x 0.072 um.
pdngen draws that pad over the whole 96 nm of the stripe, a width that rule
M4.W.3 forbids (an even multiple of M4's 24 nm); merged with the macro's own
stripe it adds nothing, but where the macro is drawn as a black box inside a
parent's layout the pad stands alone. The finish stage therefore trims the
4,224 pads on the routed database (``flow/macro_via_trim.tcl``); the pads lie
inside the macros' pins, so no signal wire, parasitic or timing view
changed (the extracted SPEF and the three timing views came out the same
as before the trim).

The partition's supply pins are its M6 straps, 15 alternating from VDD at
the south edge and one more VSS strap along the north edge, so that both
rails have a strap within 2 um of the macro row's north end.

The partition asks the top for its M7 straps, and its drop is analysed with
its sources where they cross the M6 straps of their rail. The wheel macros
draw 47 of the partition's 56 mW, so each macro gets four M7 straps, at its
odd eighths and alternating VDD and VSS, and each macro pair's pin channel
gets one strap of each rail 1.5 um either side of its centre: 20 straps per
rail, 160 landing points each. The grid stage writes these x positions, and
the top places its M7 straps there in every column, so the R0 and MX copies
are fed at the same points. The choice was made with the flow's own
estimate (``make ir-plan``), which lays the recipe over a routed partition
with the power of its sign-off run and gave the sign-off figures exactly for
the first landing plan. The candidates and their drops are in the run
record on the partition grid.

Drop budget
~~~~~~~~~~~

The limit is 3% per rail at 1.25 times the saturation workload's power.
Static drop scales with current, so at the workload's own power the whole
path from bump to cell may drop 3% / 1.25 = 2.4%. The partition takes 0.8%
and the top 1.6%.

Top
---

Die and spine
~~~~~~~~~~~~~

The spine carries most at the cut just east of the root arbiters: the
candidates and wins of four partitions (4 x 320), the grant bus (448), both
broadcast lanes (28) and four MBIST interfaces (52), 1,808 signals in all.
M2, M4 and M6 give about 40 usable tracks per um, and the spine is sized for
80% of them: 1,808 / (0.8 x 40) = 56.5 um, which rounds to 56.7 um of whole
rows.

===================  ==============  ==================================================
Item                 Size (um)       Derivation
===================  ==============  ==================================================
Partition            130.1 x 91.3    the partition's die
Channel in a row     10.314          under the limit of 12 um
North, south bands   3.24            ingress port buffers
West, east bands     3.024           the outer partitions' scan wires and M7 straps
Spine height         56.7            1,808 signals at 80% of the tracks
Die                  557.3 x 245.7   4 partitions, 3 channels and 2 end bands wide;
                                     2 partitions, the spine and 2 bands high
===================  ==============  ==================================================

The root arbiters are placed together in a region at the spine's centre,
between the second and third columns. The rate unit, APB bridge, register
block and reset synchronizers are placed at the west end, where feedback
and APB enter, and the grant output registers at the east end.

Top pins
~~~~~~~~

Each partition's ``ing_*`` ports are on the die edge outside it (north for
partitions 0 to 3, south for 4 to 7) on M5, in ingress order. The feedback,
APB, clock, reset and test ports and the top's own scan bits are on the west
edge at the spine, and the grant bus on the east edge in destination order.
The partitions' scan ports leave through the channels to the north and south
edges. Signals use M1 to M7, and M8 and M9 carry power only.

Top power grid
~~~~~~~~~~~~~~

========  ==========  ===========  ======  ======  ==========================================
Layer     Width (um)  Pitch (um)   Metal   Tracks  Use
                      per rail
========  ==========  ===========  ======  ======  ==========================================
M9        1.9         5.882        64.6%   --      VDD and VSS alternate over the whole die,
                                                   each rail every two bump pitches over 17,
                                                   so that a strap of the bump's rail runs
                                                   under the centre of every bump column and
                                                   two more under each pad
M8        1.9         5.9          64.4%   --      VDD and VSS alternate over the whole die,
                                                   40 pairs between the bands
M8 (each  0.3         --           --      --      one strap of each rail in each band between
band)                                              a die edge and the partitions, 1.04 um apart
M7        0.544       20.057       5.4%    7.2%    seven per rail per column over the spine,
                                                   the channels and the bands, with one of each
                                                   rail in each channel and both rails in each
                                                   end band
M7 (over  0.544       as planned   16.7%   22.1%   the partition's own 20 per rail, in place of
copies)                                            the others, landing on its M6 straps
M5, M6    as above    as above     as      as      in the spine, channels and bands
                                   above   above
M1, M2    0.018       0.54         6.7%    one in  rails
                                           seven
========  ==========  ===========  ======  ======  ==========================================

M8 and M9 carry no signal, so each takes as much metal as the deck allows:
straps of 1.9 um, under its 2 um maximum width, and 1.04 um or more apart,
over the 1 um that wide straps need; each rail then covers about a third of
each layer. The M6 to M7 via arrays, and the V6 arrays of the M2 to M7
stacks in the channels, stand 0.34 um apart in x, since pdngen's denser
arrays break the V6 cut spacing.

The bands between the die's north and south edges and the partitions hold
the partitions' port buffers. Their rails rise to M7 through stubs of the
core straps that end at the partitions' halo, and each band has an M8 strap
of each rail, 0.3 um wide, across those stubs; the 1.9 um pattern keeps
1.04 um from them. Without them pdngen repairs the unconnected stubs with
narrowed straps of its own, which stood 42 nm apart against the 80 nm of
M8.S.5.

The grid's halo about the partitions is 0.99 um, a third of a row less than
the rows' 1.08 um, so that the M5 straps run past the spine's first and last
rail and pdngen lays its M2 to M5 vias there; with equal halos the straps
ended on those rails' centre lines and no via was laid on them.

Both rails come only from the package's bump array at 50 um pitch, with
VDD and VSS in alternating columns: 11 columns by 5 rows, the first bump at
(28.67, 22.85) um, 30 VDD and 25 VSS bumps. The sign-off configuration feeds
each rail at nine points on the three M9 straps of its rail under each bump.

The top's drop analysis draws a hardened block's current at the centre of
each of its supply pin shapes. The partition's abstract therefore writes
each M6 supply strap as abutting pieces, one centred on each of the rail's
M7 landings (the metal is the same): written whole, each strap would take
its share of the partition's current at its middle, up to 60 um from the
outer landings and 40 um from the nearest VDD bump column, where the cells
along it draw their current over its whole length. From the landings on,
the partition's own analysis takes the current to its cells, and the two
drops are summed (``make ir-sum``).

The grid was chosen with the flow's own estimate of the top
(``make ir-plan-top``), which solves the grid stage's database with each
partition at its own sign-off power and the top's cells at an even share of
the top's own power, fed at the bump points. On the first pass's grid it read
7.36% on VDD and 6.59% on VSS, where sign-off read 7.34% and 6.57%. The
candidates and their drops are in the run record on the top grid.

Drop at the stated load
-----------------------

The limit of 3% per rail holds at 1.25 times the saturation workload's
power, which gives each level 1.25 times its share of the drop budget:
1.0% for the partition and 2.0% for the top. ``make ir-load`` checks it on
both levels' final databases with the flow's own solver (OpenROAD's
``analyze_power_grid``), at the workload's power and at 1.25 times it, and
adds the two levels' drops per rail.

Each instance draws the power of its level's last sign-off run, scaled.
Each wheel macro draws its Liberty view's power at the workload's activity,
4.72 mW, plus the 1.2 mW per macro that the limits add, so 5.92 mW at the
workload and 7.40 mW at 1.25 times. The eight macros draw 47.4 of the
partition's 56.4 mW. Inside the top each partition draws its own run's
total, and the top's own cells add 14.0 mW. The partition is fed at its 160
M7 landing points per rail and the top at its bump points (270 on VDD, 225
on VSS), as in sign-off. The figures are estimates, because the wheel
macro has a typical view only and draws most of the partition's power.

=========  ====  ==========  =================  ==========  ==================
Level      Rail  Power (mW)  Drop at workload   Power (mW)  Drop at 1.25 times
=========  ====  ==========  =================  ==========  ==================
Partition  VDD   56.44       4.11 mV (0.588%)   70.55       5.14 mV (0.735%)
Partition  VSS   56.44       3.84 mV (0.549%)   70.55       4.80 mV (0.686%)
Top        VDD   465.54      6.09 mV (0.870%)   581.93      7.61 mV (1.087%)
Top        VSS   465.54      7.69 mV (1.098%)   581.93      9.61 mV (1.373%)
Summed     VDD                                              12.75 mV (1.822%)
Summed     VSS                                              14.41 mV (2.058%)
=========  ====  ==========  =================  ==========  ==================

At the workload's own power each figure is the sign-off run's within
0.02%, and each figure at 1.25 times is 1.25 times the one at the
workload's power within 0.02%, as a static drop scales with current. Both
summed figures stay under the 3% (21 mV) limit. The sum adds each level's
worst point wherever it lies. In the partition both rails are worst in the
first macro pair's pin channel at the north edge (VDD at 12.96, 88.83 um,
VSS at 21.52, 89.10 um). In the top VDD is worst on the spine's south edge
over the third column (320.44, 103.68 um) and VSS at the spine's east end
by the grant output buffers (557.09, 121.77 um).

.. figure:: ../runs/pictures/partition_ir_load_VDD.png

   Partition VDD drop at 1.25 times the workload's power (``make ir-load``)

.. figure:: ../runs/pictures/partition_ir_load_VSS.png

   Partition VSS drop at 1.25 times the workload's power (``make ir-load``)

.. figure:: ../runs/pictures/top_ir_load_VDD.png

   Top VDD drop at 1.25 times the workload's power (``make ir-load``); the
   partitions are shown grey, since the top's analysis has one point per
   partition supply pin

.. figure:: ../runs/pictures/top_ir_load_VSS.png

   Top VSS drop at 1.25 times the workload's power (``make ir-load``)

The solver keeps one node per ten tracks along a strap, and a feed that
covers no node feeds nothing. The partition's feeds on its 0.544 um M6
straps are therefore drawn 0.64 um (ten M6 tracks) along the strap. Drawn
as 0.544 um squares, two VDD and one VSS landing columns fed nothing, and
VDD read 4.40 mV at the workload's power instead of 4.11 mV.

Clock tree
----------

``clk`` enters at the spine's west end. A placed trunk runs along the
spine's centre line to the spine's centre, and from there equal branches
reach one tap per column and the two ends of the spine. Each column tap
drives the two partitions' ``clk`` pins and the spine flops of that column.
The feedback capture registers at the west end and the grant output
registers at the east end hang on equal-delay leaves, because sign-off holds
registers on port paths within 5% of the period (59 ps) of their mean
arrival (design review R4). The top balances its own flops against the
partition's internal insertion delay, taken from the partition's routed
views, so that flops at both levels see the same mean arrival. The trunk
and branches are routed at double spacing and minimum width.

Scan shift drives ``rst_n`` and ``presetn`` against their clocks, so the
reset synchronizers' first flops have a hold check in that mode. The flow
times those paths in its repair and pads them with buffers until they
clear the margin.

On the routed top, two ECO rounds repair hold and removal (margins 5 and
8 ps) and slew and capacitance (margins 15% and 20%) on the routed wires'
own extraction, at SS, TT and FF, with every unchanged cell held in place.
The first lays every signal net again; the second keeps the clock nets'
wires, so that the skew that its repair saw stays (run record on the top's
third pass). Repair sizes its repeaters on estimated wires, and the router
can lay a long spine net on M2 (about 46 ohm/um), so a third round reads the
extraction again and puts a BUFx12f at the middle of each net that has a
pin over the slew limit. It lays again only the nets on and beside the new
repeaters, and the round is kept only if its own extraction shows no pin
over the limit (run record on the repairs layout).

Inside the partition the tree is built from the ``clk`` pin at the middle of
the spine edge. The wheel macros' clock pins are taken off the tree while
it is built and joined to the register tree after it, so that the macros are
clocked with the flops around them.
