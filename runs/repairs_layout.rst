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
Kept form, clock feed and slew mended  @@P3@@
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
