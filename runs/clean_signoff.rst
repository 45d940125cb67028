Clean sign-off run of release 1.0
=================================

The limits were corrected at commit b397986: the throughput goal is bounded
at 4.02 cycles per credit for the two lookup ports chosen, and both outlines
are bounded (``die_area_um2``). Nothing was left pending. One ``make
signoff`` then ran from a fresh clone of b397986 with a new, empty build
folder, 8 router threads and an empty home folder, from 12:00 to about
16:05 UTC. It rebuilt both levels from the RTL to GDS and views, ran both
whole sign-off runs and the own scripts, and ended with both levels at
SIGNOFF PASS.

Stages
------

Times are wall times, read from each stage's own timing line or, where a
stage prints none, from its database's time stamp. The machine also ran
other work in the last hour of the run, so the sign-off and own check times
are long.

=====================================  ==========  ==========================================
Stage                                  Time        Output
=====================================  ==========  ==========================================
Partition synthesis                    44 s        31,618 cells
Partition floorplan, scan swap, grid   27 s
Partition placement and scan stitch    1.6 min
Partition clock tree                   1.4 min
Partition route                        41.8 min    0 router violations
Partition finish, GDS, views           3.4 min
Partition sign-off                     8.6 min     SIGNOFF PASS, 28 passed
Partition scan, MBIST, reset sims      2.1 min     all PASS
Top synthesis                          29 s        23,208 cells
Top floorplan, scan swap, grid         2.6 min
Top placement and scan stitch          2.6 min
Top clock tree                         2.9 min
Top global route                       16.7 min    0 overflow
Top detailed route                     26.5 min    0 router violations
Top first ECO                          27.6 min
Top second ECO                         27.7 min
Top finish, GDS, views                 6.0 min
Top sign-off                           36.3 min    SIGNOFF PASS, 30 passed
Top scan shift simulation              4.0 min     PASS
Flat timing, summed drop, clock tree,  32.5 min    all PASS
view pins
=====================================  ==========  ==========================================

Verdicts
--------

=========  =============================================  ======================================================
Level      Verdict                                        Main figures
=========  =============================================  ======================================================
partition  SIGNOFF PASS, 28 passed; not applicable:       setup +68.2 ps at SS, hold +9.0 ps at FF, drop 0.588%
           lock, frozen, antenna, rebuilt, levels,        VDD and 0.549% VSS, 56.44 mW, 4.00 cycles per credit,
           faults                                         11,872 um2
top        SIGNOFF PASS, 30 passed; not applicable:       setup +82.8 ps at SS, hold +8.8 ps at FF, drop 0.870%
           lock, frozen, antenna, rebuilt                 VDD and 1.098% VSS, 465.5 mW, port skew 34 ps, worst
                                                          slew 0.318 ns, DRC (280 of 1,400 windows), LVS,
                                                          routing, levels, goals and faults pass
=========  =============================================  ======================================================

The lock check had nothing to compare in the clean clone, since the
locked limits lie outside the repository, so it reads not applicable there.
On the clean run's build in the working repository, where the locked files
can be read, ``signoff run --release`` ended SIGNOFF PASS at both levels
with nothing open (the partition with 29 checks passed, the top with 31,
the lock check passing at each), and whole runs with ``--record`` ended
SIGNOFF PASS with 28 and 30 passed. The record left ``runs/signoff.csv``
unchanged, since every recorded figure repeated.

Own scripts
-----------

================================  ==================================================================
Script                            Result
================================  ==================================================================
Partition scan shift              PASS, 9 chains, longest 409 flops, 3,679 flops
Partition MBIST on final netlist  PASS: clean run, cell fault and mask fault each found where planted
Four-state reset                  PASS
Top scan shift                    PASS, 86 chains of both final netlists, longest 491, 35,890 flops
Summed drop                       PASS, VDD 0.588% + 0.870% = 1.458%, VSS 0.549% + 1.098% = 1.647%,
                                  against 2.4%
Flat timing, SS                   PASS; setup +70.4 ps (func), +3,969.6 ps (shift), +70.1 ps
                                  (mbist); hold +25.4, +30.4 and +25.4 ps
Flat timing, FF                   PASS; setup +313.5, +4,327.7 and +313.7 ps; hold +8.7, +9.2 and
                                  +8.7 ps
Clock tree                        done at SS and FF; top clk 547.5 to 615.4 ps, partitions'
                                  registers +13.7 ps from the top's mean at SS, port registers
                                  within 5.9 ps of their mean
View pins                         PASS, 456 partition pins and 1,300 top pins
================================  ==================================================================

The clean run's ``make signoff`` (at b397986) ended with the two verdicts
and did not yet run the chip-level memory test, the drop maps at the stated
load, the instance count or the hand-off. Those were added to ``make
signoff`` after it and ran on the clean run's build folder, whose stage
inputs they do not change:

================================  ==================================================================
Script                            Result
================================  ==================================================================
Chip-level MBIST                  PASS: clean, 64 of 64 macros pass, done 2,619 clk cycles after the
(``make mbist-sim-top``)          start; cell fault at partition 6, macro 3, address 77 and mask
                                  fault at partition 1, macro 2, address 0, each nowhere else
                                  (Icarus, 574 s)
Drop at 1.25 times the power      PASS, each figure at 1.0 within 0.02% of sign-off, each at 1.25
(``make ir-load``)                times within 0.015% of 1.25 times; summed VDD 1.822%, VSS 2.058%
                                  against 3%
Placed instances                  partition 34,511 standard cells, top 33,956
(``make instance-count``)
Hand-off (``make handoff``)       both levels' views gathered and checked, 26 files in the manifest
================================  ==================================================================

Against the hand-off pass
-------------------------

Every design file of the clean run is the same as the hand-off pass's
incremental build: the synthesized netlists, every placed and routed
database of the partition, the top's databases up to its detailed route,
both levels' final netlists, DEF, abstracts and timing views. The SPEF
differ only in their date line and the GDS only in their time stamps.
Both sign-off reports give the same figures, but for the RTL simulation's
own run time.

==============================  ==========================  ==========================
Figure                          Hand-off pass               Clean run
==============================  ==========================  ==========================
Partition verdict               OPEN (locked goal of 2.01)  PASS
Partition setup, hold           +68.2 ps, +9.0 ps           +68.2 ps, +9.0 ps
Partition drop VDD, VSS         0.588%, 0.549%              0.588%, 0.549%
Top verdict                     OPEN (levels, goals)        PASS
Top setup at SS, hold at FF     +82.8 ps, +8.8 ps           +82.8 ps, +8.8 ps
Top drop VDD, VSS               0.870%, 1.098%              0.870%, 1.098%
Top worst slew                  0.318 ns                    0.318 ns
Top power                       465.5 mW                    465.5 mW
Top wire length                 740,350 um                  740,350 um
Summed drop VDD, VSS            1.458%, 1.647%              1.458%, 1.647%
Flat setup, hold                +70.1 ps, +8.7 ps           +70.1 ps, +8.7 ps
==============================  ==========================  ==========================

Only the top's databases from its first ECO on differ in content. The
hand-off pass's final database of the top held 385,333 RC segments of a
stored extraction, and it and both ECO databases were 39 MB larger, while
the clean run's final database holds none. The ECO stage
writes its database before its extraction, and the netlist, DEF, SPEF and
GDS written from both are the same, so the difference carries into no view
and no figure. Which earlier run left the stored extraction in the
incremental build was not traced.

Margins
-------

The top's worst slew (0.318 ns against 0.320, on
``g_root[11].u_root.u_age_gate.u_icg/SE`` at SS) and its hold at FF
(+8.8 ps) came out as in the hand-off pass, so no ECO was needed. They stay
listed as weaknesses.

Hand-off manifest
-----------------

``make handoff`` on the clean run's build wrote this manifest
(``build/handoff/manifest.tsv``; checksums cut to 16 of their 64 digits,
source column left out):

::

    level          file                                   kind      corner    mode        bytes  sha256            target
    ecs_partition  ecs_partition/ecs_partition.gds        gds       -         -        59325444  b0de157b48b1ee9b  gds-partition
    ecs_partition  ecs_partition/ecs_partition.lef        lef       -         -           84156  e52f4426b797228f  views-partition
    ecs_partition  ecs_partition/ecs_partition_SS.lib     liberty   SS        -          413443  d2c46f2acfc970c5  views-partition
    ecs_partition  ecs_partition/ecs_partition_TT.lib     liberty   TT        -          412823  8d2681c266729930  views-partition
    ecs_partition  ecs_partition/ecs_partition_FF.lib     liberty   FF        -          412442  dbcea03564374480  views-partition
    ecs_partition  ecs_partition/ecs_partition.v          netlist   -         -         4170139  a06e6aa9fd2f71eb  finish-partition
    ecs_partition  ecs_partition/ecs_partition.spef       spef      SS,TT,FF  -        64963311  baf5559c008506ad  finish-partition
    ecs_partition  ecs_partition/ecs_partition.def        def       -         -        52285492  6d2cf8c4a8ae70dd  finish-partition
    ecs_partition  ecs_partition/ecs_partition.odb        odb       -         -        91626248  6a67cddd40810204  finish-partition
    ecs_partition  ecs_partition/ecs_partition_func.sdc   sdc       -         func       204385  9dfd9b6f8fa81016  handoff-partition
    ecs_partition  ecs_partition/ecs_partition_shift.sdc  sdc       -         shift      204843  0f8c469fcf8c97ac  handoff-partition
    ecs_partition  ecs_partition/ecs_partition_mbist.sdc  sdc       -         mbist      204387  430319de97ead04d  handoff-partition
    ecs_partition  ecs_partition/manifest.tsv             manifest  -         -            2481  815defb159ac1e85  handoff
    ecs_top        ecs_top/ecs_top.gds                    gds       -         -       203993456  cc7162f9b6279b40  gds-top
    ecs_top        ecs_top/ecs_top.lef                    lef       -         -          220757  11d0ad60e990846f  views-top
    ecs_top        ecs_top/ecs_top_SS.lib                 liberty   SS        -         1085310  0b10ffc36ecf0721  views-top
    ecs_top        ecs_top/ecs_top_TT.lib                 liberty   TT        -         1083282  435244c19224f74c  views-top
    ecs_top        ecs_top/ecs_top_FF.lib                 liberty   FF        -         1082562  077f0df9de8ae0d1  views-top
    ecs_top        ecs_top/ecs_top.v                      netlist   -         -         4353361  353e92f85b81470f  finish-top
    ecs_top        ecs_top/ecs_top.spef                   spef      SS,TT,FF  -        97806056  b5c42dc747e29475  finish-top
    ecs_top        ecs_top/ecs_top.def                    def       -         -       156562929  7d3187d257c8dc20  finish-top
    ecs_top        ecs_top/ecs_top.odb                    odb       -         -       344289665  17f0a616afe7baae  finish-top
    ecs_top        ecs_top/ecs_top_func.sdc               sdc       -         func       583046  24721411b87798e5  handoff-top
    ecs_top        ecs_top/ecs_top_shift.sdc              sdc       -         shift      584652  f695c5bf56ca5234  handoff-top
    ecs_top        ecs_top/ecs_top_mbist.sdc              sdc       -         mbist      583048  3eedb5e139c57c8e  handoff-top
    ecs_top        ecs_top/manifest.tsv                   manifest  -         -            2218  919716466bec3f30  handoff
