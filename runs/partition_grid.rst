Partition grid and landings
===========================

The first routed partition missed the static drop limit of 0.8% on both
rails at sign-off: 2.32% on VDD and 2.40% on VSS. Each wheel macro draws
5.9 mW (the macro Liberty's 4.7 mW at the workload plus the 1.2 mW
allowance), 47.4 of the partition's 56.4 mW, through 8.4 um of width. The
top's M7 straps landed every 20 um per rail, at the same x for every M6
strap, so the outermost macros were up to 11 um (VDD) and 16 um (VSS) of
M6 away from a landing, and the drop on a 0.544 um M6 strap is about
0.7 ohm per um.

.. image:: pictures/partition_ir_first_VDD.png
   :width: 600

Cause and fix
-------------

The grid is now planned from the macros. The partition asks the top for
four M7 straps over every macro, at its odd eighths and alternating VDD and
VSS, and for one strap of each rail on either side of each macro pair's pin
channel, where the macros' interface logic sits. That is 20 straps per rail
across the partition (``flow/partition_grid.tcl``). The partition's grid
stage writes the list, and the top's grid follows it in every column.

The M6 straps alternate from VDD at the south edge, and with their odd count
VSS had no strap in the top 8.6 um of the macro row. One more VSS strap now
runs 1.5 um above the last VDD strap, along the north edge.

Each candidate was judged by the flow's own estimate (``make ir-plan``):
the recipe laid again over the routed partition of the first pass, fed at
the candidate's landings, with each instance's power from that pass's
sign-off run. With the first pass's landings the estimate gives exactly the
sign-off figures (2.32% and 2.40%), so the solver, resistances and powers
agree with sign-off's.

===============================================  ==========  ==========
Landings and M6 straps (estimate, first pass)    VDD drop    VSS drop
===============================================  ==========  ==========
Every 20 um per rail (first pass)                2.32%       2.40%
Two per macro                                    0.78%       2.07%
Two per macro, two per pin channel               0.77%       1.13%
Four per macro                                   0.70%       1.00%
Four per macro, two per pin channel              0.63%       0.85%
As above, M6 pitch 5.6 um (even count)           0.80%       0.60%
Four per macro, north VSS strap                  0.70%       0.61%
Four per macro, two per channel, north VSS       0.63%       0.55%
===============================================  ==========  ==========

The last row is the new plan. Its worst points are standard cells in the
pin channels between M6 straps (VDD, 4.4 mV at 44.4, 71.6 um) and at the
north edge (VSS, 3.8 mV).

.. image:: pictures/partition_ir_plan_VDD.png
   :width: 600

.. image:: pictures/partition_ir_plan_VSS.png
   :width: 600

The estimate keeps the first pass's placement and power. The second pass,
placed and routed again with this grid (0 router violations), was then run
through the whole partition sign-off (``signoff run
signoff/ecs_partition.toml --record``), which measured the drop below.

==============  ==============  ==============
Sign-off run    VDD drop        VSS drop
==============  ==============  ==============
First pass      2.32% (16.2 mV) 2.40% (16.8 mV)
Second pass     0.59% (4.1 mV)  0.55% (3.8 mV)
==============  ==============  ==============

.. image:: pictures/partition_ir_signoff_VDD.png
   :width: 600

Slew
----

Three pins of the first pass were over the 0.32 ns slew limit at SS by up
to 11 ps, on extracted parasitics that the global route's estimate had
under-read. Repair after the clock tree and after global routing now keeps
15% of slew and 10% of capacitance in hand. In the second pass's sign-off
run the worst pin is at 0.307 ns, and no pin is over.
