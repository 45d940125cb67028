Run record: four repairs, laid out anew at both levels
======================================================

The design of release 1.1 had four faults: an ingress could be starved
under contention, the core reset's assertion was untimed, scan chain 85's
ports were timed against ``clk`` and so lost their hold checks, and the
SLVT share was measured on the synthesized netlists only. The first changes
the partition's RTL, so the release 1.0 partition and the release 1.1 ECO
of the top no longer apply, and both levels were laid out again from the
RTL. This record gives each fault's evidence, the check that shows it and
the runs. The build folder started empty on 2026-12-25; every figure below
is from it unless another run is named.

The starved ingress
-------------------

The bench case: after a core reset and the boot sequence (every
``BASE_j`` 0x0101_0101, every destination enabled), ingresses 17, 20, 23,
32 and 34 to 38 are backlogged to destination 62 in one cycle, and held
for 4,000 cycles. ``root_fairness`` runs it with the updates presented in
cycles with ``k mod 4`` = 3, 0, 1 and 2, each after its own core reset,
and holds every grant to the bound per ingress of the specification (296
edges from slot read; 360 in the first form of the mend below).

On the release 1.1 RTL (the destination arbiter and model of commit
e75fd48, with this testbench):

.. code-block:: text

   [4906] root_fairness: ingress bound: nine ingresses backlogged to destination 62 in a cycle with k mod 4 = 3
   [8907] CHECK FAILED: ingress 34: 9 grants, credit read at 5042 waits at most 360 edges at edge 8907
   [8907] root_fairness: k mod 4 = 3: the fewest grants of a contender in 4,000 cycles is 9
   [14389] CHECK FAILED: ingress 35: 7 grants, credit read at 10499 waits at most 360 edges at edge 14389
   [14389] root_fairness: k mod 4 = 0: the fewest grants of a contender in 4,000 cycles is 7
   [19876] root_fairness: k mod 4 = 1: the fewest grants of a contender in 4,000 cycles is 222
   [25360] root_fairness: k mod 4 = 2: the fewest grants of a contender in 4,000 cycles is 221
   BENCH FAIL 2 errors

The cause is the one the specification now describes under the root
arbiter: the root's least-recently-granted order bounds a partition's
wait, but partition 4's other ingresses were granted at the edges between
the losing ingress's offers, so partition 4 went to the back each time and
the losing ingress met partition 2 ahead of it at every retry.

Three forms of the mend were synthesized and laid out in turn:

1. A pointer that moved only when the head won, with the head found by a
   second priority encoder: the bench passed, but the partition's
   synthesis grew by 5,469 cells (17%). Not laid out.
2. A pointer that walks one ingress a cycle past non-requesting ones while
   any ingress requests, and a hold that restricts the pick to the head:
   34,880 cells against 31,626 (6,179.9 um2 against 5,881.2 um2 with the
   macros). The partition was laid out to views at the frozen outline, and
   the placement measured 56.6% utilization, over the floorplan check's
   54% +/- 2 points. Its first try also showed that the floorplan sized the
   die from the synthesized area (133.2 x 93.4 um, over the outline goal);
   the floorplan now takes the frozen core of 2,389 sites by 334 rows.
   Partition syntheses of four variants of the same rule put the cost in
   the hold's pick multiplexer and in the pointer's request gating.
3. The form kept: a holding arbiter loads the head at the edge at which
   its lost offer's result acts, so the pick needs no multiplexer, and the
   pointer steps whenever the ingress at it does not request. 33,683 cells
   and 6,061.7 um2; 55.5% utilization at scan stitch and 55.7% placed. The
   bound per ingress is 296 edges.

On the kept RTL the sweep gives at least 222 grants to every contender in
each 4,000-cycle window. The run then backlogs all 64 ingresses to eight
destinations at a time, two credits a cycle for each destination: 42,296
grants, the longest 144 edges from slot read. In the second form the
top's mutant draw had put a survivor in the hold pick (partition 5,
destination 0, ``open[1]`` stuck at 1), which only that contention
reaches; the contention phase was added for it, and it caught that
mutant.

The untimed reset assertion
---------------------------

``make reset-paths`` (``scripts/reset_paths.tcl``) on the synthesized
netlists of both levels, functional constraints. Release 1.1 RTL:

.. code-block:: text

   reset_paths: rst_n reaches 4777 path ends (max_delay 4777), 4774 of them only through a clear or preset arc
   reset_paths: FAIL rst_n asserts u_regs.read_data[29]$_SDFFCE_PN0P_/D through a clear or preset arc
   ...

This RTL:

.. code-block:: text

   reset_paths: rst_n reaches 2 path ends (max_delay 2), 0 of them only through a clear or preset arc
   reset_paths: presetn reaches 2 path ends (max_delay 2), 0 of them only through a clear or preset arc
   reset_paths: u_reset_sync.reset_stage2$_DFF_P_ reaches max_delay 1, setup 4771
   reset_paths: u_preset_sync.reset_stage2$_DFF_P_ reaches setup 42
   reset_paths: PASS

The two ends of each port are its synchronizer's first flop and the
``test_mode`` bypass multiplexer, which the functional mode's case
analysis holds.

The partition's layouts
-----------------------

All three layouts keep the frozen outline (130.086 x 91.260 um) and were
made with ``make gds-partition views-partition``; sign-off figures are
``signoff run`` of the partition on each.

=====================================  =========  =======  ==========  ========================================
Layout                                 Setup SS   Hold FF  Cell area   Sign-off
=====================================  =========  =======  ==========  ========================================
Second form of the mend (56.6% util.)  +43.6 ps   +7.4 ps  4,620.8     FAIL on record alone (28 passed): the
                                                                       figures moved from release 1.1's
Kept form, first layout (55.7%)        +45.3 ps   +6.3 ps  4,510.9     FAIL: gatesim, equiv, rtl, power, ir,
                                                                       electrical
Kept form, clock feed and slew mended  +45.1 ps   +6.3 ps  4,515.5     SIGNOFF PASS, 28 passed (``--record``)
=====================================  =========  =======  ==========  ========================================

The first layout of the kept form failed on two causes in the flow, not
the RTL:

- The clock stage hangs each wheel macro on a BUFx24 fed from the net of
  the nearest leaf buffer. On this placement the nearest leaf to macro 2
  was a buffer of ingress 0's gated insert clock
  (``clkbuf_1_1__f_g_ingress[0].u_wheel.insert_clk``, 18.4 um away), so
  macro 2's ``rclk`` and ``wclk`` stopped with that clock gate. The
  equivalence and RTL checks found 2 of 1,168 macro inputs different, and
  the gate simulations failed in every run from every start (the power
  and drop checks run the workload on the final netlist, so they failed
  too). The clock stage now takes only leaves whose input reaches the
  ``clk`` port through buffers alone; macro 2 hangs beside
  ``clkbuf_leaf_74_clk_regs``, 19.5 um away.
- Ten pins stood over the 320 ps slew limit at SS, up to 334 ps
  (``_57875_/A``, an INVx1 driving a long net through two placement
  buffers). The route stage's repair had kept them under 272 ps on the
  global route's estimate with its 15% margin; it now takes 25%.

The partition's last layout took 2,334 s to route on eight threads (0
violations). Its sign-off: worst setup +45.1 ps at SS (``mbist_select[0]``
into ``u_mbist.result[0]``), hold +6.3 ps at FF, port skew 17.1 ps,
clock slew 36.9 ps at TT, insertion 236.5 ps at SS, worst slew 0.298 ns,
drop 0.636% on VDD and 0.535% on VSS, power 57.42 mW, mutants 30 of 30 and
20 of 20. Its own checks on the final netlist pass: scan shift (9 chains,
longest 416), MBIST, the four-state reset run, and the SLVT share of 8.0%
(11.7% synthesized).

The top
-------

The top's floorplan and placement were taken as they stood, since the
partition's abstract did not change; every later stage ran again on the
last partition's views, with the route stage's two mends above (forty
rip-up rounds, and the reset pads found through the timer).

==========================  ========  ==========================================================
Stage                       Time      Result
==========================  ========  ==========================================================
Clock tree                  182 s     setup +25.4 ps at SS, hold +10.0 ps at FF after repair
Global route and repair     1,048 s   no overflow; 14 reset pads in five rounds; setup +37.9 ps
                                      at SS, hold +12.8 ps at FF
Detailed route (12 threads) 1,174 s   0 violations
First ECO round             1,171 s   every signal net routed again, 0 violations; setup +88.1
                                      ps at SS, hold -11.0 ps at FF, 1 slew violation
Second ECO round            1,153 s   clock nets kept; setup +94.3 ps at SS, hold +10.0 ps at FF,
                                      2 slew violations
Finish, GDS, LEF, views     about 4   extracted: setup +79.2 ps at SS, hold +6.0 ps at FF
                            min
==========================  ========  ==========================================================

The top's whole sign-off run (``--record``, 12 threads) passed lock,
size, design, equivalence, structure, placement, bench, coverage, RTL,
gate simulation, LVS, grid, macros, parasitics, corners, slack (worst
setup +91.4 ps at SS, hold +10.0 ps at FF, in every mode), DRC,
constrained, clocks, exceptions, SDC, drop, power, routing, levels, goals,
mutants and faults, and failed two checks:

- crossings: the reset entries named both synchronizer flops, and no raw
  reset reaches the second one now. The configuration names the first
  alone, and ``signoff run --only crossings`` on the same top passes (10
  of 10).
- electrical: slew at two pins over 320 ps at SS, ``wire7878/A`` 478 ps
  and ``wire7839/A`` 368 ps (428 ps and 406 ps at TT and FF for the
  first). Each is a BUFx16f repeater at x = 183 um on a long spine net,
  driven by a BUFx2 that the second ECO round inserted (``wire18841`` at
  x = 328 um, ``wire18842`` at x = 322 um), so that a BUFx2 drives about
  145 um of wire and 38.5 fF. Both drivers stand inside the root region.
  The second round's own report counted the two violations after its
  repair. Not mended: it needs a scripted ECO on the routed database and
  the top's sign-off again.

The run ended SIGNOFF FAIL with 28 checks passed, the two above failed:
drop 0.805% on VDD and 1.203% on VSS (limit 1.6%), power 473.5 mW, port
skew 24.0 ps, clock slew 41.6 ps at TT, insertion 529 ps at SS (release
1.1: 571 ps, with its trunk drawn at the default width), mutants 28 of 30
and 20 of 20, faults 7 of 7. With ``--record`` it wrote its figures to
``runs/signoff.csv``. The top's own checks that read a sign-off run (summed drop, flat timing, clock
tree report, drop at the stated load, hand-off) were not run on this
layout. Of the top's own checks on the final netlists, the scan shift
simulation passed (86 chains, longest 496), and the SLVT share of the
final netlist is 6.7% (13.4% synthesized). The memory test through the
top's APB (``make mbist-sim-top``) failed in its clean run and its cell
fault run: ``MBIST_DONE`` was not set 10,000 cycles after the start and
``STATUS`` read unknown. The sign-off run's gate simulation of the
``mbist`` bench run passed on the same top netlist; the cause is not
found.

The scan port check on the routed top linked with the partition: with
release 1.1's SDC it fails in func (``scan_in[85]`` and ``scan_out[85]``
without hold checks) and in shift (``scan_in[85]``); with this commit's
SDC it passes in func. In shift both SDCs leave the first scan input of
chain 1 of every partition and of chain 73 without a constrained path.

The top's slew round
--------------------

Both pins over the limit sit on BUFx16f repeaters of long spine nets.
The second round's repair had put a BUFx2 on each net 24 um from its
driver, leaving 145 um of wire to the load on its estimate. The router laid
that wire mostly on M2: the extraction gives ``net18827`` 6.7 kohm and
38.5 fF (about 46 ohm/um). On that extraction, sizing the driver does not
reach the limit:

=================  ==================  ==================
Driver             ``wire7878/A`` (SS)  ``wire7839/A`` (SS)
=================  ==================  ==================
BUFx2 (as routed)  478 ps              368 ps
BUFx6f             383 ps              279 ps
BUFx16f            358 ps              256 ps
=================  ==================  ==================

A third round (``flow/top_slew_eco.tcl``, ``route_eco3.odb``) reads the
routed database's extraction, puts a BUFx12f at the middle of each net
that has a pin over the limit, legalizes it with every other cell held,
lays again only the nets on the new repeaters and on every cell within 1.5
um of one (263 nets), and keeps the database only if its own extraction
shows no pin over the limit:

.. code-block:: text

   slew_eco: before: 2 pins over the slew limit: wire7878/A wire7839/A
   slew_eco: net net18827 split by slew_split018880 at (255.703, 110.160) um, driver wire18841/Y, 1 loads
   slew_eco: net net18828 split by slew_split118881 at (252.599, 127.305) um, driver wire18842/Y, 1 loads
   slew_eco: 263 signal nets to lay again, 261 of them unwired
   slew_eco: 0 router violations
   slew_eco: after: corner SS worst setup 90.1 ps, worst hold 31.7 ps
   slew_eco: after: corner FF worst setup 318.7 ps, worst hold 10.3 ps
   slew_eco: after: 0 pins over the slew limit

It took 759 s on twelve threads. The ECO stages' input stamps now also
list the partition's three timing views, which they had left out.

The top's whole sign-off run on this database (``--record``) passed 29
checks, electrical included (19 of 19), with setup +91.5 ps at SS and hold
+10.3 ps at FF, and failed gate simulation: every run started from random
register values (``seed1``) stopped at ``[11] FAILED: apb_pready 1, the
model's handshake gives 0``. The bench compared ``apb_pready`` from the
first falling ``pclk`` edge and released ``presetn`` after one ``pclk``
edge, while the bridge's outputs are defined only from the third edge
under ``presetn`` and the integration notes ask for four cycles. The
earlier netlist had passed by the draw of its random values. The bench now
holds ``presetn`` until the fourth ``pclk`` edge and compares
``apb_pready`` from the third; with it the top's bench (16 of 16) and gate
simulation (24 of 24) pass on this database (``--only bench,gatesim``).

Two own checks mended
---------------------

- The scan port check's gap in shift was in the check. The kit's ICG cells
  give their ``CLK`` to ``GCLK`` fall arc the condition ``(ENA) + (!ENA *
  SE)``, and OpenSTA drops the cell's unconditional arc, its only rising
  one, once that condition holds. With ``test_mode`` at 1, 11,976 of the
  flat top's 36,534 register clock pins had no rising edge in shift (768
  in MBIST, none in func), so the first flops of partition chain 1 and of
  chain 73, behind row clock gates, had no checks, and ``scan_out[72]``
  and ``[80]`` reached no register. Sign-off's copy of the Liberty has no
  such condition. The own timing checks now read the clock gates' Liberty
  from a copy without it; the scan port check passes in all three modes
  (172 ports each), and flat timing in shift and MBIST now includes those
  registers.
- ``make mbist-sim-top`` failed because of four-state pessimism. The MBIST
  engine's ``second`` flag has no reset and is loaded at launch; in this
  partition netlist its next state is an OA21 that reduces to ``QN &
  ~QN`` while launch is high, which stays X in Icarus when ``QN`` starts
  at X. Release 1.1's netlist built the same flop as a sum of products and
  let no X through. The simulation now starts every flop from a random
  value, as sign-off's gate simulation does.

Own checks on the slew round's database, before the bench's mend (none of
them reads the bench): scan shift through 86 chains (longest 496), view
pins (1,300 at the top), SLVT share 6.7%, reset paths and scan port checks
in every mode, summed drop 1.440% on VDD and 1.738% on VSS (1.800% and
2.172% at 1.25 times the power), flat timing in every mode at SS and FF
(worst setup +79.8 ps in func at SS, worst hold +5.9 ps at FF), the clock
tree report and the hand-off all pass.

Both levels signed off
----------------------

With the mended bench, both levels' whole sign-off runs (``--record``,
partition on six threads, top on eight) ended at SIGNOFF PASS:

=========================  ==================  ==================
Figure                     Partition           Top
=========================  ==================  ==================
Checks passed              28                  30
Setup at SS                +45.1 ps            +91.5 ps
Hold at FF                 +6.3 ps             +10.3 ps
Worst slew at SS           0.298 ns            0.293 ns
Port skew (func, SS)       17.1 ps             20.3 ps
Clock slew at TT           36.9 ps             41.6 ps
Drop, VDD and VSS          0.636%, 0.535%      0.803%, 1.198%
Power at TT                57.41 mW            473.4 mW
Mutants caught             30 of 30, 20 of 20  28 of 30, 20 of 20
=========================  ==================  ==================

The bench's start-up moved the workload window from 2,089.2 to 2,118.6
ns, which moved the power by 0.01 mW at the partition and 0.2 mW at the
top. On that build the summed drop is 1.439% on VDD and 1.733% on VSS
(1.799% and 2.166% at 1.25 times the power), and flat timing gives +79.8
ps setup at SS in func and MBIST and +5.9 ps hold at FF in every mode.

Both whole runs were repeated on the same build at commit 2bddb08, whose
bench asserts the enable bound of the Interface document after a setting
write, P + 24 (it had asserted P + 16): SIGNOFF PASS at both levels, 28
and 30 checks passed, with every figure of the table unchanged. A first
repeat of the top's run, started beside the partition's, failed its levels
check alone, because the partition's run had emptied its report folder;
the top's run was repeated once the partition's had ended.

Clean run
---------

One ``make signoff`` of commit fb26139 (the mended bench, MBIST
simulation and own timing checks) from a fresh clone with an empty build
folder and an empty home, 12 router threads and six sign-off threads,
started at 10:20 UTC on 2026-12-25. Other runs shared the machine's
fifteen cores for its first three hours, so its times are longer than the
stages' own above. The top's floorplan and placement stages print no time.

==============================  ===========
Stage                           Time
==============================  ===========
Partition synthesis to place    186 s
Partition clock tree            75 s
Partition route                 2,483 s
Partition finish and views      172 s
Top synthesis                   38 s
Top clock tree                  239 s
Top global route and repair     1,569 s
Top detailed route              1,483 s
First ECO round                 1,478 s
Second ECO round                1,407 s
Slew round                      731 s
Top finish and views            282 s
==============================  ===========

The partition ended at SIGNOFF PASS with 28 checks passed and the top at
SIGNOFF PASS with 30, the lock check not applicable in a clone that has no
locked copy beside it. Both ECO rounds' and the slew round's reports, the
partition's final netlist and the top's final netlist and DEF are equal to
those of the repository's build, and the top's sign-off figures equal the
record above. The run ended at 14:29 UTC (4 h 9 min) with its last line:

.. code-block:: text

   signoff: both levels SIGNOFF PASS and every own check passed
