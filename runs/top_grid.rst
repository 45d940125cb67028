Top grid: cause and cure of the first pass's drop
=================================================

The first pass's whole sign-off run of the top read a static drop of 7.34%
on VDD and 6.57% on VSS against 1.6%, worst at partitions 4 and 6.

Estimate
--------

The flow's own estimate of the top (``flow/top_ir_plan.tcl``, ``make
ir-plan-top``) solves the grid stage's database with OpenROAD's drop solver:
each partition at 56.44 mW (its sign-off power on the first pass), the
kit's wire and via resistances from the platform's RC settings, M8 and M9 at
0.01 kilohm per micron of a minimum-width wire (0.4 ohm a square), and each
rail fed at the grid stage's bump points. On the first pass's grid it read
7.36% on VDD and 6.59% on VSS, against sign-off's 7.34% and 6.57%.

The candidates below were laid on the top's grid stage in trial runs of
this session, with an abstract of the partition written from its clock-tree
database (the same outline and pins as the routed partition's), and with the
top's own cells left out of the power (14 mW of 465 mW). Each figure is the
worst partition's drop.

=============================================================  =========  =========
Grid                                                           VDD        VSS
=============================================================  =========  =========
First pass: three 1.6 um M9 straps under each bump column,     7.36%      6.59%
M8 of 1.6 um every 10 um per rail, partition pins whole
M8 and M9 both rails over the whole die (1.9 um straps),       3.25%      3.05%
two more M7 landings per rail at the partition pins' centre,
V6 arrays 0.34 um apart in x
The same, V6 arrays at 0.078 um (which break V6.S.1-2-3)       3.08%      2.88%
The same as the second row, M8, M9, V7 and V8 ideal            0.98%      0.87%
The same as the second row, every layer above M6 ideal         0.30%      0.30%
M8 and M9 mesh, no centre landings, partition pins in pieces   0.74%      0.91%
First pass's grid, partition pins in pieces                    0.90%      1.34%
=============================================================  =========  =========

Cause
-----

The solver draws a hardened block's current at the centre of each of its
supply pin shapes, through a link of a milliohm from one node. The
partition's supply pins were its whole M6 straps, so each partition's
80 mA per rail entered the top's grid in the middle of the partition, at
x = 65 um of 130, where the nearest VDD bump column lies 39 um away for
partitions 0, 3, 4 and 7. The current then crossed up to 40 um of M8 to the
VDD columns, and the first pass's M8 covered a sixth of the height per
rail; its M9 ran only under the bump columns. The rows above isolate the
parts: with the mesh, the M8 and M9 layers and their vias held 2.3 points of
the 3.25%, the M7 landings and V6 arrays 0.7, and the M6 pins 0.3.

Cure
----

* M8 and M9 carry both rails over the whole die, in 1.9 um straps 1.04 um
  or more apart, each rail a third of each layer. The M9 pitch per rail is
  two bump pitches over 17 (5.882 um), so that a strap of the bump's rail
  runs under the centre of every bump column and two more under each pad.
* The partition's abstract writes each M6 supply strap as abutting pieces,
  one centred on each of the rail's M7 landings, so that the top's analysis
  draws the partition's current at the landings, where the partition's own
  analysis takes it on, rather than at the middle of each strap. The metal
  is the same, and the partition's own analysis is unchanged.
* The M6 to M7 via arrays stand 0.34 um apart in x (V6.S.1-2-3), which costs
  0.17 points on VDD in the estimate.

The pieces alone bring the first pass's grid under 1.6% in the estimate
(0.90% and 1.34%); the mesh keeps a margin for the top's own cells, which
the estimate leaves out, and brings VSS, whose bumps are five fewer, to
0.91%.

One stripe rule lays both rails on M9: with one rule for each strap, pdngen
laid every VDD strap and no VSS strap beside them, so VSS was fed at
nothing but points off its wires (the solver stopped on them).

On the second pass's own legalized placement, with the top's cells sharing
the top's 13.78 mW evenly (``make ir-plan-top``), the estimate reads 1.92%
on VDD and 1.20% on VSS; sign-off then read 1.91% and 1.07%. The
partitions stand at 0.75% on VDD. The worst cells are the top's own, in
the spine's lowest row (y = 95.58 um) above partition 6; the sign-off map
(runs/pictures/top_ir_signoff_VDD.png) shows a thin line of about 12 mV
there, from x = 300 to 410 um, while the rest of the spine stays under
about 6 mV. The third pass read its cause: the grid's halo about the
partitions ended the M5 straps on the centre line of the spine's first and
last rail, so pdngen laid no M2 to M5 via on those rails (4 stacks in
270 um over partition 6, where the next rail had 50), and they drew their
current from the channels alone. With the grid's halo a third of a row
under the rows', the estimate reads 0.82% on VDD and sign-off 0.870% (run
record on the top's third pass).

The whole sign-off run of the routed top with this grid is recorded in the
top's closure record.
