Verification
============

The design is verified against a cycle-accurate reference model of
``ecs_top``, written from the specification alone. The self-checking
testbench runs the model beside the design on the same inputs and compares
``ing_ready``, ``grant_valid`` and ``grant_ingress`` in every cycle once reset
has acted, and every APB answer with the model's register state. It also
keeps checks of its own that do not rely on the model: a credit scoreboard
that fails on a second grant for one credit, the latency bounds, grant
spacing derived from the specification, and the rules of the Interface
document near resets.

A write of the destination enables acts at a core edge that depends on the
phase of ``pclk``, so the model runs the register handshake cycle by cycle
from the APB pins and applies the enables at that edge. The testbench
compares the model's ``apb_pready`` with the design's at every ``pclk``
cycle. Two assertions hold the enable bounds of the Interface document
without the model: no grant of a destination from the first ``clk`` edge
that sees ``apb_pready`` of a clearing write (or from a core reset) until a
setting write starts, and a grant for every listed held credit by that edge
plus 24 after a setting write. A third asserts that each enable write acted
18 to 26 edges before that edge, taking the edge from the model.

Every run enables all 64 destinations after each core reset, as the boot
sequence of the Interface document asks, and the workload's figure
``cycles_per_credit`` is 4.0000, as in release 1.0.

The testbench is run by ``signoff`` at both levels. The partition is tested
where it stands, as all eight copies inside the top.

Testbench runs
--------------

=====================  ===========================================================================
Run                    What it shows
=====================  ===========================================================================
``workload``           Saturation workload, every ingress backlogged to every destination at
                       interval 1, over a 4,000-cycle window; prints ``FIGURE cycles_per_credit``
                       and gives the activity for power
``latency``            Lone credits: slot read to grant within 8 cycles, and a lookup on the first
                       cycle that must see a new record's interval (record to table within 8)
``reset_core``         ``rst_n`` alone in mid-traffic and mid-APB, then an update and an access in
                       the first cycle after it ends; then a core reset with 16 destinations
                       disabled, an enable write in the first cycle after it, no grant for any
                       destination until its bit is written, and every held credit (256)
                       granted within the bound of the writes that enable them (E1)
``reset_apb``          ``presetn`` alone during traffic and an access; an access in the first
                       cycle after it; ``presetn`` during a write of the enables at four points
                       of its handshake, and alone with four destinations disabled; the bridge
                       reset in test mode
``mbist``              MBIST on clean macros, nine planted cell faults covering every macro
                       position, and a stuck-on write-mask bit that March C- alone passes
``single_credit``      Exactly one grant per credit (design review R1); first offers after reset
``feedback_refresh``   Records for ports 0 to 31 in every cycle after a reset and an APB write,
                       while destinations 32 to 63 show their intervals in the grant spacing (R5)
``late_clear``         A single-packet flow, a clear in every pipeline stage and at the edge that
                       loads the offer (R6, S3); a disable that acts at each of edges 2 to 6 of a
                       lone credit's pipeline, with the grant or hold that follows (E2); a
                       backlog clear while disabled at each of the five positions of the held
                       credit's offer period, then a new credit as from a fresh set
``apb_core_reset``     Core reset during APB writes and reads, and an access in the first cycle
                       after it (R7)
``root_fairness``      Partition 0 granted last, then partitions 1 to 5 saturate one destination;
                       partition 0 must be granted by its eighth offer (S1). The same with the
                       destination disabled while partitions 0 to 7 hold credits, counting
                       offers from the first one loaded at or after the enable's edge. Then,
                       after a core reset and the boot sequence each time, ingresses 17, 20,
                       23, 32 and 34 to 38 backlogged to destination 62 at interval 1, the
                       updates presented in one cycle with ``k mod 4`` = 3, 0, 1 and 2, and
                       held for 4,000 cycles: every grant within 296 edges of its slot read,
                       and no contender's credit older than that at the end (F1); then all 64
                       ingresses backlogged to eight destinations at a time, 500 cycles for
                       each group of eight, with every grant held to the same bound
``random`` (2 seeds)   Random updates, feedback and APB traffic against the model. Groups of 16
                       destinations are disabled and enabled again in mid-traffic until every
                       bit has been cleared and set, with ``apb_pready`` in each quarter of the
                       ``clk`` cycle. Watch pairs (local ingress 7 to destinations 0 to 7, kept
                       out of the other traffic) must not lose or double a credit (E2)
=====================  ===========================================================================

The twelve runs take about 15 s together on the RTL (14.8 s in the last
bench run of this commit, of which ``root_fairness``, with its ingress
bound sweep and contention phase, took 3.1 s).

Planted faults
--------------

Each of these design faults, written as a patch that the sign-off run
applies to a copy of the project, makes the testbench fail
(``signoff run --only faults``, 7 of 7 on this commit's RTL). The
arbiter's mend moved the lines of two patches, which were refreshed with
the same faults.

==================================  ====================================================
Fault                               Caught by
==================================  ====================================================
three-entry offer history (R1)      every run; a credit granted twice
rotating root pointer (S1)          ``root_fairness`` and the model comparison
MBIST without the mask elements     ``mbist``
clear at offer load drops (S3)      ``late_clear`` and five other runs
refresh lane off (R5)               every run
first-cycle request performed (R7)  ``reset_core``, ``apb_core_reset``
enables reset to 1 (E1)             ``reset_core``, by the grant bars and the model
==================================  ====================================================

Mutants
-------

``signoff`` draws mutants from the RTL and requires the testbench to catch
26 of 30 over all modules and 14 of 20 in control logic. On this commit's
RTL (``signoff run --only lock,design,bench,mutants,coverage,faults`` of
the top, ``--only lock,design,bench,mutants,coverage`` of the partition)
the top's draw caught 28 of 30 and 20 of 20, and the partition's 30 of 30
and 20 of 20. An earlier form of the arbiter's mend left a survivor in its
hold pick, which the contention phase of ``root_fairness`` was added to
catch. Two survivors remain at the top. By reasoning, and not by proof,
neither can be seen at a port: one only re-sets an MBIST fail flag that is
already set, and the other acts only while the refresh lane fills after a
reset, where the refresh sweep rewrites every table entry before the wheel
sweep ends and any lookup happens.

Coverage and RTL freeze
-----------------------

``signoff`` measures coverage of the RTL by the testbench: 100% of lines
and 100% of branches at both levels, 440 lines and 180 branches at the top
and 203 lines and 93 branches in the partition on this commit's RTL.

The RTL of release 1.0 was frozen at commit 3a14b22. Release 1.1 changed
``ecs_regs``, ``ecs_root_arbiter`` and ``ecs_top`` by a change request (the
destination enable). This commit changes ``ecs_dest_arbiter`` and
``ecs_reset_sync`` for the faults of rows F1 and F2, each shown by a
failing test, and both levels are laid out again from it.

Own checks
----------

=============================  ================================================================
Check                          What it does
=============================  ================================================================
Scan shift simulation          shifts patterns through every chain of a netlist with its chain
                               file, measures each length and inversion, fails above 500 flops
Four-state reset simulation    Icarus run of the top's RTL from unknown inputs; no output is
                               unknown after either reset
MBIST netlist simulation       the memory test on the partition's netlist, clean and with a
                               planted cell fault and a stuck-on mask bit
SLVT share                     at most 25% of cells in SLVT, on each level's synthesized netlist
                               and, in ``make signoff``, on its final netlist
Reset paths                    ``rst_n`` and ``presetn`` on both levels' netlists linked flat,
                               in the functional and MBIST constraints: every path end that a
                               port reaches with the cells' clear and preset arcs on must also
                               be reached with them off, as sign-off times, and every path end
                               from the ports and from the synchronizers' last flops must be
                               constrained (synthesized netlists in ``make ci``, final netlists
                               in ``make signoff``)
Scan port checks               on both levels' final netlists linked flat, in the functional,
                               scan shift and MBIST constraints: every ``scan_in`` and
                               ``scan_out`` bit that reaches a register has a constrained setup
                               and hold path, and every bit that reaches none is named
Floorplan and scan check       utilization, macro orientation and keep-outs, pin sides,
                               routing layers, chain count and length
Summed drop                    the partition's and the top's sign-off drop per rail against
                               2.4%, and 3% at 1.25 times the power
Clock tree report              both levels' final netlists and extracted parasitics linked flat
                               at SS and FF: insertion delay and skew of the top's registers, of
                               the partitions' clk pins, inside each partition from its own clk
                               pin, of all registers of both levels, and the top's feedback and
                               grant port registers about their mean; a report that stops on an
                               input it cannot read (the limits are the sign-off command's)
Hand-off view pins             each level's abstract LEF and its SS, TT and FF timing views have
                               the final netlist's signal pins with the same directions, and the
                               LEF has VDD and VSS as supply pins
Chip-level MBIST simulation    the memory test through the top's APB on the final netlists of
                               the top and its eight partitions (Icarus, without delays, every
                               flop from a random power-up state): a clean run, a stuck cell in
                               partition 6, macro 3, address 77, and a stuck-on mask bit in
                               partition 1, macro 2, each reported at its partition, macro and
                               first failing address and nowhere else
Drop at the stated load        the flow's solver on both final databases at the workload's power
                               and at 1.25 times it; the first must read the sign-off figures
                               within 1%, the second 1.25 times the first, and the sum per rail
                               stays under 3%
Hand-off manifest              every view of both levels present, not empty, not a link, naming
                               its design, with each SDC standing alone; size and checksum
                               recorded
=============================  ================================================================

The own timing checks (scan port checks, flat timing, reset paths and the
clock tree report) read every Liberty file that holds clock gates from a
copy in which the ICG cells' CLK to GCLK fall arc has no condition, as
sign-off's own copy has. With the kit's condition, OpenSTA drops the gate's
only rising arc once ``test_mode`` or an enable is held at 1, and 11,976 of
the flat top's register clock pins lost their clock in scan shift. The
copy is refused unless exactly one arc per gate is mended.

Each own check is run once on an input that it must reject
(``make check-tests``, ``make sim-check-cases`` and ``make
mbist-sim-top-cases``). The drop check at the stated load was seen to stop
on a missing power table and on limits without ``macro_mw``, by hand and
not as a target.

The chip-level MBIST simulation starts its flops from random values
because the MBIST engine's ``second`` flag has no reset and is loaded at
the start of a test. In the partition's netlist its next state reduces to
``QN & ~QN`` while the test starts, which is 0 in silicon but stays unknown
in a four-state simulation that starts from X. The reset and scan
simulations still start from X.

Not tested
----------

* Four lookup ports are never simulated, because the testbench does not
  override the partition's parameter.
* The fairness bound of eight offers is asserted but never reached, since
  five competing partitions make partition 0 wait two offers at most.
* The bound per ingress of 296 edges is not reached: the longest wait from
  slot read to grant was 144 edges, with all 64 ingresses on eight
  destinations. The derivation in the specification, not a run, is what
  shows the bound.
* APB writes of rate registers during traffic: the design applies them a
  few cycles before the bridge answers, so the testbench writes them only
  while no ingress is backlogged.
* The MBIST faults cover 9 of the 64 macro positions, and the only mask
  fault is a stuck-on bit. At chip level each run plants one fault, only
  stuck-at-1 cells are planted, and the results are read only after
  ``MBIST_DONE``.
* The netlist simulations run without delays, with the project's own
  models of the flops, latches and clock gates.
* Scan capture and ``test_mode`` beyond the reset bypass are not simulated;
  scan shift is covered by its own check.
* Scan capture through the top's 86 chains is not simulated; their shift
  is (``make scan-sim-top``).
* The simulation has no delays and no late synchronizer resolution, so
  every enable write acted 23 or 24 edges before the first ``clk`` edge that
  saw ``apb_pready`` (68 writes in the two ``random`` runs). The testbench
  asserts 18 to 26 edges, and the bounds use only the lower end.
* The bound of P + 24 for a held credit after a setting write is not
  reached. The latest held credit was granted at P + 2 (``root_fairness``,
  seven partitions ahead of partition 0); in the other runs every held
  credit was granted before P.
* The eight-offer bound after an enable is not reached either: with seven
  partitions ahead of it, partition 0 was granted within its sixth offer at
  most, counting offers as they fit at four edges apart.
* The enable write in the first cycle after a core reset ended with
  ``apb_pslverr`` in every run, because the bridge still saw the reset, so
  its performed outcome is covered by the testbench's rule but not by a run.
* The enable fault of row E1 (``tests/faults/enable_reset_to_one.patch``)
  is a planted fault of the top's sign-off configuration, and
  ``reset_core`` fails on it.
