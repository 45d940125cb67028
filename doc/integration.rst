Integration notes
=================

These notes are for the chip team that places ``ecs_top``. The ports, the
register map and the behaviour at every port are in the Interface document;
the sizes, pins and power grid are derived in the Physical plan. Figures
name the run that made them.

Hand-off
--------

``make handoff`` builds both levels (if they are not built yet), copies
their views into ``build/handoff/ecs_partition`` and
``build/handoff/ecs_top``, and writes a manifest per level and one for the
whole hand-off (``build/handoff/manifest.tsv``). The manifest gives each
file's kind, corner or mode, size, SHA-256 checksum and the make target that
wrote it. Its writer (``scripts/handoff_manifest.py``) stops on a missing,
empty or linked view and on a view that names another design, and
``make handoff-check-cases`` shows it rejecting seven bad views.

=======================  ===========  ===================  ============================================
File (per level)         Kind         Corner or mode       Made by
=======================  ===========  ===================  ============================================
``LEVEL.gds``            layout       --                   ``make gds-partition``, ``make gds-top``
``LEVEL.lef``            abstract     --                   ``make views-partition``, ``make views-top``
``LEVEL_SS.lib``         timing       SS (0.63 V, 100 C)   the same, one session per corner
``LEVEL_TT.lib``         timing       TT (0.7 V, 25 C)     the same
``LEVEL_FF.lib``         timing       FF (0.77 V, 0 C)     the same
``LEVEL.v``              netlist      --                   the finish stage
``LEVEL.spef``           parasitics   SS, TT and FF        the finish stage's extraction
``LEVEL.def``            layout       --                   the finish stage
``LEVEL.odb``            database     --                   the finish stage
``LEVEL_func.sdc``       constraints  func                 ``make handoff``
``LEVEL_shift.sdc``      constraints  shift                ``make handoff``
``LEVEL_mbist.sdc``      constraints  mbist                ``make handoff``
=======================  ===========  ===================  ============================================

The kit has one set of extraction rules, which sign-off uses for the slow
and the fast corner alike, so each level has one SPEF for all three timing
corners. Each SDC stands alone: it is the level's constraints of that mode
read on the routed database with its parasitics at SS, with the port
budgets resolved against the mean clock arrival at the registers, and
written back with ``write_sdc``. It sources no other file and re-reads
cleanly on the netlist alone. The written SDC keeps the values but not the
reasons given above each exception in the project's own constraints
(``constraints/``), which stay the reference for them.

The top's GDS holds the partition's layout, with the wheel macros as the
kit's empty cells, since the kit has no layout for them. The top's
abstract gives its M9 straps as supply pins.

Placing the top
---------------

The die is 557.334 x 245.700 um. The eight partitions are placed in two
rows of four, the top row in R0 (north) and the bottom row in MX (south),
so that every partition's outer edge, with its wheel macros and ingress
pins, faces a die edge.

=============  ======================  ============
Partitions     Origin (um)             Orientation
=============  ======================  ============
0, 1, 2, 3     x = 3.024, 143.424,     R0
               283.824, 424.224;
               y = 151.200
4, 5, 6, 7     the same x; y = 3.240   MX
=============  ======================  ============

Inside the top, standard cell rows stop 1.08 um above and below each
partition, and the top's grid keeps 0.99 um from them. The partitions own their area and metal up to M6, and
the top's M7 straps cross them at the partitions' landing points.

============================================  ======  ======
Pins                                          Side    Layer
============================================  ======  ======
``ing_*`` of partitions 0 to 3 (256 pins)     north   M5
``ing_*`` of partitions 4 to 7 (256 pins)     south   M5
``clk``, ``rst_n``, ``pclk``, ``presetn``,    west    M4
APB, feedback, ``test_mode``, ``scan_en``,
``mbist_mode``
``scan_in`` and ``scan_out`` of the top's     west    M4
14 chains
``scan_in`` of the partitions' chains         north,  M5
                                              south,
                                              west
``scan_out`` of the partitions' chains        north,  M5
                                              south,
                                              east
``grant_valid``, ``grant_ingress``            east    M4
============================================  ======  ======

Signals use M1 to M7. M8 and M9 carry the supply only, so the chip's routing
can cross the block on M8 and above only where it leaves the top's straps
alone.

Power
-----

VDD and VSS come only from the package's bump array at 50 um pitch, with
VDD and VSS in alternating columns (11 columns by 5 rows, the first bump at
28.67, 22.85 um; 30 VDD and 25 VSS bumps). The bumps land on the top's M9
straps, 1.9 um wide at 5.882 um per rail, laid so that a strap of the
bump's rail runs under the centre of every bump column. The drop of both
levels at 1.25 times the saturation workload's power is in the Physical
plan, under Drop at the stated load.

Clocks and resets
-----------------

``clk`` runs at 850 MHz in functional and MBIST mode and at 100 MHz in scan
shift. ``pclk`` runs at 100 MHz, asynchronous to ``clk``, in every mode.
Both clocks must run while their resets are asserted, because every
register of the design has a synchronous reset or none, and the reset
synchronizers assert and release their resets on clock edges.

The clock insertion from the ``clk`` port, from both levels' sign-off
netlists and parasitics linked flat (``make clock-tree``; this design from
the repairs layout, release 1.1 from its ECO's fourth run):

=========================================  ==================  ==================  ==================  ==================
Registers                                  SS, late (ps)       FF, early (ps)      1.1 SS, late (ps)   1.1 FF, early (ps)
=========================================  ==================  ==================  ==================  ==================
Top's ``clk`` registers (6,439)            540.0 to 588.2      290.5 to 317.7      567.9 to 644.5      309.8 to 356.9
Partitions' ``clk`` pins (8)               353.2 to 366.4      198.9 to 205.6      379.7 to 398.1      214.1 to 227.0
Partitions' registers (30,008; 29,496)     547.7 to 635.3      299.3 to 351.7      582.6 to 665.5      318.4 to 372.0
Both levels, mean                          587.2               320.7               617.1               340.5
Top's ``pclk`` registers (87)              73.0 to 76.0        36.1 to 38.3        72.8 to 74.8        36.0 to 37.6
=========================================  ==================  ==================  ==================  ==================

The feedback and grant port registers lie within 5.4 ps of their common
mean at SS (558.2 ps) and within 4.8 ps at FF (301.9 ps). The insertion is
about 30 ps shorter than release 1.1's at SS. The chip's clock tree must
deliver ``clk`` with this insertion taken into account, or the inputs must
be held for as long: the timing views' input hold times are long (335 ps
on ``fb_valid`` at SS) because the views' clock starts at the ``clk``
port.

Hold ``rst_n`` low for at least 8 ``clk`` cycles. It can be asserted at any
time and released at any time; the synchronizer asserts the core reset two
edges after it sees ``rst_n`` low and releases it two edges after it sees
``rst_n`` high, and the top's registers take the reset at the edge after
that. ``ing_ready`` rises 131 edges after the core
leaves reset, once every wheel has been cleared, so updates offered earlier
are not taken. Hold ``presetn`` low for at least 4 ``pclk`` cycles. Either
reset can be applied alone, with the outcome given in the Interface
document.

Port budgets
------------

The budgets are the time that the chip may use outside ``ecs_top``,
measured from the mean ``clk`` arrival at the top's registers (or the mean
``pclk`` arrival for APB and scan chain 85, whose flops ``pclk`` clocks),
in the top's constraints of each mode.

=====================================  ==============  ==============
Ports                                  func, mbist     shift
=====================================  ==============  ==============
``ing_valid``, ``ing_set``,            470 ps          5 ns
``ing_dest`` in; ``ing_ready`` out
``fb_*`` in                            640 ps          5 ns
``grant_valid``, ``grant_ingress``     530 ps          5 ns
out
APB in and out                         5 ns            5 ns
``scan_*`` but chain 85,               470 ps          5 ns
``test_mode``, ``scan_en``,
``mbist_mode``
``scan_in[85]``, ``scan_out[85]``      470 ps, from    5 ns, from
                                       ``pclk``        ``pclk``
``rst_n``                              at most 1,176   at most 1,176
                                       ps to the       ps
                                       synchronizer
``presetn``                            at most 10 ns   at most 10 ns
=====================================  ==============  ==============

Every budget has a minimum of 0 ps, so the hold checks assume an input
that changes right after the clock edge at the registers' mean arrival.

Static inputs
-------------

``test_mode`` and ``mbist_mode`` are static in each mode. Change
``mbist_mode`` only while ``rst_n`` is asserted, and reset the core after a
memory test before functional use, because the test leaves patterns in the
wheels. ``scan_en`` is 0 outside scan shift.

Programming
-----------

After reset every base interval is 127 and every factor is 1.0, so each
destination runs at its slowest rate, and every destination is disabled. A
typical start-up writes the 16 ``BASE_j`` words, the occupancy factors and
the mark factor, writes ``DEST_ENABLE_LO`` (0x030) and ``DEST_ENABLE_HI``
(0x034) with a 1 for every egress port whose link is up, and then enables
the ingress queue managers. Write the enables again after every core reset,
including the one that ends a memory test, since ``rst_n`` clears them and
``presetn`` does not. Clear a port's bit when its link goes down and set it
when the link returns; no grant of that destination follows ``apb_pready``
of the clearing write, and the Interface document gives the bound after a
setting write. Each write reaches every partition's
interval table within 71 ``clk`` cycles of ``apb_pready``. An access to an
unlisted address ends with ``apb_pslverr``.

Memory test
-----------

To test the 64 wheel macros:

1. Hold ``rst_n`` and ``presetn`` low with ``mbist_mode`` at 1, then
   release both.
2. Write 1 to ``CTRL.MBIST_START`` (0x004).
3. Poll ``STATUS.MBIST_DONE`` (0x008, bit 0). The test takes about 2,600
   ``clk`` cycles.
4. For each macro index 0 to 7, write it to ``MBIST_SELECT`` (0x00C) and read
   ``MBIST_RESULT_LO`` (0x010) and ``MBIST_RESULT_HI`` (0x014). Byte ``p``
   of the pair gives partition ``p``'s ``{fail, first failing address}``
   for that macro.

The macros have no spares, so a failing macro fails the part.
``make mbist-sim-top`` runs this sequence through the APB on the final
netlists of both levels (the top with its eight partitions, in Icarus,
without delays, from random flop values): a clean run passes, and a stuck cell in partition 6,
macro 3, address 77 and a stuck-on write-mask bit in partition 1, macro 2
are each reported at their partition, macro and first failing address and
nowhere else.

Scan
----

Scan is full scan with 86 chains of at most 500 flops, one ``scan_in`` and
``scan_out`` bit per chain. Chains 0 to 71 run through the partitions (nine
each), 72 to 84 through the top's ``clk`` domain and 85 through its ``pclk``
domain. In release 1.1 the 64 enable flops sit in chains 72 to 78, which
hold 500, 500, 500, 500, 500, 500 and 495 flops; the other top chains keep
their 490 or 491. Every scan cell is ASAP7's SDFH, whose output is inverted, so a
chain may invert the shifted data.

1. Set ``test_mode`` to 1, which also enables every clock gate.
2. Set ``scan_en`` to 1 and shift at 100 MHz on ``clk`` and ``pclk``; the
   longest chain has 500 flops.
3. Set ``scan_en`` to 0 for the capture cycle.

``make scan-sim-top`` shifts patterns through all 86 chains of both levels'
final netlists.

Size
----

The top's synthesis counts 23,326 cells in release 1.1 (23,208 in release
1.0) against the 16,000 estimated. A
synthesis of the top with its hierarchy kept (``make synth-units-top``)
counts 24,896, since it cannot optimize across units, and gives the share
of each unit:

=====================  =========  ========  ======
Unit                   Instances  Cells     Share
=====================  =========  ========  ======
Root arbiters          64         17,216    69.2%
Rate unit              1          5,106     20.5%
Spine and port logic   --         1,563     6.3%
Register block         1          606       2.4%
APB bridge             1          393       1.6%
Reset synchronizers    2          12        0.0%
=====================  =========  ========  ======

Each root arbiter grants the least recently granted of the eight
partitions, which takes a 28-bit age matrix and its update logic, and
registers the grant bus and the eight win masks of its destination, in
269 cells.

The placed instances of the clean run's final databases (``make
instance-count``) are given below. Fill cells are not counted.

=========================  ==============  ========  ===================
Placed instances           Each partition  Top       Design
=========================  ==============  ========  ===================
Standard cells             34,511          33,956    310,044
Wheel macros               8               --        64
Tap cells                  3,249           9,794     35,786
=========================  ==============  ========  ===================

The flow adds cells to the synthesized netlist in every stage. In the
partition, 30,294 cells come from synthesis, and the rest are port buffers
(452), clock tree buffers (623), timing repair (1,467) and hold buffers
(1,675). At the top, 22,601 come from synthesis, and the rest are port
buffers (1,291), clock tree buffers (700), repeaters and timing repair on
the spine's long wires (4,477) and hold buffers (4,887). The origin is read
from the prefix that each stage gives the names of the cells that it
inserts. The design's
311,038 standard cells in release 1.1 (34,950 at the top, 994 of them
added by the ECO) stand against the estimate of about 232,000
(8 x 27,000 + 16,000).

This design against release 1.1
-------------------------------

Both levels are laid out anew from this commit's RTL, so every view of
both levels is new: netlists, DEFs, databases, GDS, SPEF, abstracts and
timing views. What a chip team sees change:

- The partition's ports, pins, pin order and outline are those of release
  1.0 and 1.1; so are the top's ports and outline. The top's pins are
  placed by the same floorplan script.
- Grants: an ingress that loses under contention is granted within 296
  edges of its slot read (Specification, Destination arbiter). The cycle
  behaviour differs from release 1.1 wherever a destination arbiter holds
  on a losing ingress.
- Resets: both resets are asserted through their synchronizers on clock
  edges. ``grant_valid`` is 0 from the third ``clk`` edge after ``rst_n``
  falls, ``ing_ready`` falls at the fourth, and the APB outputs are 0 from
  the third ``pclk`` edge after ``presetn`` falls (Interface, Resets).
  Both clocks must run while a reset is held.
- ``scan_in[85]`` and ``scan_out[85]`` are timed against ``pclk`` (Port
  budgets above).
- ``ID`` still reads 0x0EC5_0110, the value of release 1.1; the register
  map is unchanged.
- Neither level has spare cells: release 1.1's 342 spare cells came with
  its ECO, which this layout does not use.

Known weaknesses
----------------

The README lists what is open and the weaknesses seen in the runs. Those
that bear on integration:

- The top's DRC is drawn on 280 of the die's 1,400 windows in each run.
- The top's DRC has no layout for the wheel macros inside the partitions,
  so the macros' pins meet the partition's metal only in the partition's
  own run.
- The trimmed via pads on the wheel macros carry one row of V4 cuts where
  the grid generator laid two.
- The wheel macro has a typical view only, so its timing at SS and FF and
  its power are estimates.
- The hand-off SDCs are resolved at SS. In the shift and MBIST modes, where
  case analysis stops part of the clock tree, the register that the mean
  arrival is measured at can differ from the one that sign-off picked by
  up to 4.5 ps.
