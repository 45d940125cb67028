Top first pass: route, GDS and sign-off
=======================================

Global route converged once the scan flops kept their placement groups
(run record on the top global route). On that route:

=========================================  =================================================
Stage                                      Result
=========================================  =================================================
Global route (``make route-top``)          0 overflow; after repair +23.4 ps setup at SS,
                                           +10.0 ps hold at FF on estimated parasitics
Detailed route (``make detail-route-top``)  0 router violations, 737,516 um of wire,
                                           431,654 vias, 38 min 50 s at eight threads
Finish (``make finish-top``)               extracted: +89.9 ps setup at SS, hold +0.4 ps at
                                           SS, -14.7 ps at TT, -22.2 ps at FF
GDS (``make gds-top``)                     128 cells of the partition's layout put in
=========================================  =================================================

The clock trunk's buffers bore the names of the nets that they drive.
The netlist was then unreadable to Yosys and Verilator, and the flow's own
extraction gave no parasitics to those nets, which showed hold at FF as
+6.5 ps. The finish stage now renames the 61 buffers, and the extracted
hold at FF reads -22.2 ps, as sign-off reads it.

Sign-off run
------------

``signoff run signoff/ecs_top.toml -j 11 --record`` ends SIGNOFF FAIL with
23 checks passed. Its figures are in runs/signoff.csv.

==============  ==========================================================================
Check           Result
==============  ==========================================================================
slack           setup +73 ps at SS in every mode; hold -22.2 ps at FF and -14.7 ps at TT,
                54 of 14,366 endpoints, all scan-in pins of root arbiter flops; removal of
                rst_n at the reset synchronizer -51 ps at SS in the shift mode
electrical      71 pins over the 0.32 ns slew limit at SS (worst 0.42 ns), one at TT
clocks          pass: port skew 44 ps at SS against 59 ps, clock slew 28 ps at TT
ir              7.34% on VDD and 6.57% on VSS against 1.6%, worst under partitions 4 and 6
drc             M4.W.3 (6,181) and M5.W.3 (10) on double-width trunk wires at the spine
                centre; V6.S.1-2-3 (14,245) in the top grid's M6 to M7 via arrays
crossings       failed without entries; with the seven entries written after the run, the
                check passes alone (``--only crossings``)
levels, goals   open: the partition's run is OPEN on the locked throughput goal
lvs, routing,   pass
equiv, rtl,
gatesim,
coverage,
mutants, power
==============  ==========================================================================

Power of the top on the saturation workload is 465.3 mW at TT, with each
partition counted at the 56.44 mW of its own run.

Own checks on these results
---------------------------

* ``make scan-sim-top``: 86 chains of both levels' final netlists, longest
  491 flops, 35,890 flops in all: PASS.
* ``make ir-sum``: partition plus top 7.93% on VDD and 7.12% on VSS against
  2.4%: FAIL.
* ``make flat-timing`` (both final netlists with their sign-off parasitics):

  ======  ======  ===============  ==============
  Mode    Corner  Worst setup      Worst hold
  ======  ======  ===============  ==============
  func    SS      -47.3 ps         +0.4 ps
  func    FF      +225.4 ps        -22.2 ps
  shift   SS      +3,918.8 ps      -31.8 ps
  shift   FF      +4,328.6 ps      -22.2 ps
  mbist   SS      -47.3 ps         +0.4 ps
  mbist   FF      +225.4 ps        -22.2 ps
  ======  ======  ===============  ==============

  Flat, setup misses by 47.3 ps at SS where both levels' own runs pass;
  the failing path has not yet been read.

Next
----

A scripted ECO stage on the routed top with the extracted parasitics, for
hold on the scan-in pins and the removal path and for slew with a margin;
a clock trunk without the double-width rule; a wider V6 cut pitch in the
top grid; and the top's M8 and M9 straps redesigned over the partitions,
then the whole run again.
