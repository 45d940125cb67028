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

The first synthesis at two lookup ports (``make synth-partition``) gives
31,626 cells of 3,634 um2, with 2,247 um2 of wheel macros. Scan flops, taps
and placement buffers add about 6% of area, so the core is sized from the
synthesized area to reach 54% utilization of cells, taps and macros after
placement. The core is 129.006 x 90.180 um inside a die of 130.086 x
91.260 um, with its long edge facing the spine. The placed run
(``make place-partition``) measures 54.1%.

Both outlines are frozen with the RTL at commit 3a14b22. The partition's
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

==========  ===========  ==========  =====================  ===========================
Layer       Width (um)   Pitch (um)  Nets                   Track share
==========  ===========  ==========  =====================  ===========================
M1, M2      0.018        0.54        rails on every row     the cells' own rails
M5          0.216        2.7         VDD and VSS alternate  about 10% of M5
M5 (over    0.216        1.35        VDD and VSS alternate  over the macros only, into
macros)                                                     their M4 stripes
M6          0.544        6.0         VDD and VSS alternate  about 10% of M6
M6 (north)  0.544        one strap   VSS                    1.5 um above the last VDD
==========  ===========  ==========  =====================  ===========================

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

========  ==========  ===========  =================================================
Layer     Width (um)  Pitch (um)   Use
========  ==========  ===========  =================================================
M9        1.9         5.882        VDD and VSS alternate over the whole die, each
                      per rail     rail every two bump pitches over 17, so that a
                                   strap of the bump's rail runs under the centre of
                                   every bump column and two more under each pad
M8        1.9         5.9 per      VDD and VSS alternate over the whole die, 40
                      rail         pairs between the bands
M8 (each  0.3         --           one strap of each rail in each band between a
band)                              die edge and the partitions, 1.04 um apart
M7        0.544       20.057       seven per rail per column over the spine, the
                                   channels and the bands, with one of each rail in
                                   each channel and both rails in each end band
M7 (over  0.544       as planned   the partition's own 20 per rail, in place of the
copies)                            others, landing on its M6 straps
M5, M6    as above    as above     in the spine, channels and bands
M1, M2    0.018       0.54         rails
========  ==========  ===========  =================================================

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
reset synchronizers' first stages have a removal check in that mode. The
flow times those paths in its repair and pads the synchronizers' reset pins
with buffers until they clear the margin: on the second and third passes, a chain of
seven in front of each reset pin of the core clock's synchronizer and of
four in front of each of the APB clock's, 22 in all.

On the routed top, two ECO rounds repair hold and removal (margins 5 and
8 ps) and slew and capacitance (margins 15% and 20%) on the routed wires'
own extraction, at SS, TT and FF, with every unchanged cell held in place.
The first lays every signal net again; the second keeps the clock nets'
wires, so that the skew that its repair saw stays (run record on the top's
third pass).

Inside the partition the tree is built from the ``clk`` pin at the middle of
the spine edge. The wheel macros' clock pins are taken off the tree while
it is built and joined to the register tree after it, so that the macros are
clocked with the flops around them.
