Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each fault below was shown with a failing case and
fixed in the plan before the RTL was written, and each has a test or run that
covers it. Rows R1 to R10 come from the first review, S1 to S4 from the
second, and P1 to P4 were found while the specification was written. Rows
E1 to E3 come from the review of release 1.1, which adds the destination
enable as an ECO of the top and leaves the partition as it is. Rows F1 and
F2 are faults found in the released design after release 1.1, mended in
the RTL and laid out anew at both levels. The
testbench runs are named as ``+test=NAME`` in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One credit, no contention. With a three-entry offer history the pick
       for the edge at which the win acts no longer masks the ingress, so it
       is offered again and granted twice, and the stray win clears the next
       credit's in-flight bit.
     - high
     - The loop from offer to clear is four edges. Each destination arbiter
       keeps four history entries and matches the win to the oldest.
     - ``single_credit`` run, the credit scoreboard in every run, and the
       planted fault ``dest_history_three``
   * - R2
     - One ``scan_in`` and ``scan_out`` for about 83 chains forces one chain
       of about 38,100 flops against the limit of 500.
     - high
     - One scan bit per chain: 86 at the top (13 core chains, as the first
       synthesis counted about 6,400 core flops) and 9 per partition.
     - Scan shift simulation through every chain at both levels
   * - R3
     - The spine's middle cut left out the MBIST results (65 wires from each
       east partition), at 99% of the usable tracks.
     - high
     - Results are read one macro at a time through a 3-bit select (13 wires
       per partition). The root arbiters sit together at the spine centre.
     - Top global route without overflow, congestion map in the runs
   * - R4
     - Feedback and grant port registers 510 um apart on one trunk arrive
       about 245 ps apart at SS, against 59 ps.
     - high
     - The trunk runs to the spine centre and branches equally to the column
       taps and both spine ends.
     - Port skew of the top's sign-off run in every mode and corner
   * - R5
     - A record in every cycle starved a refresh that ran only in idle
       cycles, and tables had no reset value. An entry of 0 loses a credit.
     - medium
     - A refresh lane beside the record lane, two table write ports with the
       record winning a tie, and every entry reset to 127.
     - ``feedback_refresh`` run, four-state reset simulation, and the
       planted fault ``refresh_lane_off``
   * - R6
     - After a grant the picker chose the destination again before the
       ingress's clear arrived, and the new credit was granted for an empty
       queue.
     - medium
     - A credit whose destination is not backlogged is dropped, and an
       arbiter offers only backlogged ingresses. The Interface document
       gives the window in which a grant can still follow a clear.
     - ``late_clear`` run
   * - R7
     - A core reset during an APB access let a write take effect while the
       access ended with an error, or let a write issued during the reset end
       without one.
     - medium
     - Four-phase handshake in which the core side decides. A request found
       in the core's first cycle after reset is answered with an error and
       not performed.
     - ``apb_core_reset`` and ``reset_core`` runs, and the planted fault
       ``first_cycle_performed``
   * - R8
     - The throughput limit of 2.01 cycles per credit holds only at four
       lookup ports, while two is legal and gives 4.0.
     - medium
     - The limit follows the number of lookup ports (4.02 at two).
     - ``workload`` run, figure ``cycles_per_credit``
   * - R9
     - Base times occupancy factor times mark factor in one cycle needs about
       1.6 ns against about 1.0 ns usable at SS.
     - medium
     - One product per stage. The feedback path takes seven cycles against
       a bound of eight.
     - Placed timing of the top at SS, ``latency`` run
   * - R10
     - The partition's drop analysis fed its M6 straps along their whole
       length and the top fed the same pins, so the M6 drop between the top's
       M7 landings was counted at neither level.
     - medium
     - The top's M7 straps cross each partition at a fixed pitch, at the same
       x in both orientations, and the partition's analysis is fed at those
       landing points.
     - Partition sign-off run (ir) and the summed drop script
   * - S1
     - Partitions 1 to 5 saturate destination d. A losing offer of partition
       0 is retried every fifth edge, in step with a rotating root pointer
       over five partitions, so it can lose for ever.
     - high
     - Each root arbiter grants the offering partition that was granted least
       recently, which bounds the wait at eight offers.
     - ``root_fairness`` run, with partition 0 granted last before the
       load, and the planted fault ``root_rotating_pointer``
   * - S2
     - A write-mask bit stuck enabled passes March C-, whose writes all use
       the full mask. In use, an insert then writes 0 into another credit's
       bit and loses it, with its in-flight bit stuck.
     - high
     - Five elements after March C- write data opposite to the stored bits
       with the mask off, alternating and complemented, and read back.
     - ``mbist`` run with a planted mask fault, the MBIST simulation on the
       partition netlist, and the planted fault ``mbist_no_mask_elements``
   * - S3
     - A clear at the edge that loads an offer cleared the credit's eligible
       and in-flight bits while the offer went on, so a second credit could
       start and both circulate, doubling the rate.
     - medium
     - A credit is on offer from the edge that loads it, and a clear then
       leaves it to its result.
     - ``late_clear`` run, and the planted fault ``clear_at_offer_load``
   * - S4
     - Just east of the root arbiters the spine carries 1,808 signals
       (candidates and wins of four partitions, the grant bus, both broadcast
       lanes and four MBIST interfaces), 94% of a 48 um spine's tracks.
     - high
     - The spine is sized for 1,808 signals at 80% of 40 tracks per um,
       about 57 um high, and the die follows from it.
     - Top global route without overflow
   * - P1
     - After an APB reset the bridge's cleared acknowledge synchronizer hid an
       acknowledge that the core side still held from an abandoned access, so
       the next access would take the old answer.
     - medium
     - After an APB reset the bridge takes no access until the synchronized
       acknowledge is low.
     - ``reset_apb`` run
   * - P2
     - A refresh computed from the stored record before a new record arrived
       could reach a table after the record and undo it.
     - medium
     - Both lanes have equal latency and the refresh reads the stored record
       at the same stage as the record updates it, so a stale refresh meets
       its record at the table in the same cycle and loses.
     - ``feedback_refresh`` and ``random`` runs
   * - P3
     - The wheel macros power up with unknown words, so a stale mask could
       create credits after reset.
     - medium
     - Each wheel is cleared by a 128-slot sweep after reset, and
       ``ing_ready`` stays 0 until it ends.
     - ``reset_core`` run and the model comparison in every run
   * - P4
     - Leaving MBIST mode without a reset leaves test patterns in the wheels.
     - low
     - ``mbist_mode`` changes only during a core reset, which starts a sweep.
     - ``mbist`` run
   * - E1
     - Enables that reset to 1 with the core reset. Port 5 is disabled and
       ``rst_n`` is asserted alone, as after every memory test. Every bit
       returns to 1, and about 400 cycles later grants to the down port 5
       resume, one per ingress about every 266 cycles.
     - medium
     - Both registers reset to 0 with the core reset, and ``presetn`` leaves
       them alone. Software enables the ports whose links are up after each
       core reset. ``ID`` changes so that software can tell the releases
       apart.
     - ``reset_core`` run (a core reset with destinations disabled, no grant
       until a bit is written, an enable write in the first cycle after the
       reset), the four-state reset simulation, and the planted fault
       ``enable_reset_to_one``
   * - E2
     - A fixed count from ``apb_pready`` to the last grant of a disabled
       destination. The write acts at edge W and the last grant leaves at
       W + 2, but ``apb_pready`` follows through two ``pclk`` flops at a phase
       that moves between accesses, so the count differs from one access to
       the next.
     - medium
     - The Interface document gives bounds from ``apb_pready``: no grant of
       ``d`` after a clearing write, and a grant by P + 24 for every partition
       that holds a credit after a setting write. Only the reference model
       gives the exact edge.
     - ``random`` runs (every bit cleared and set again in mid-traffic, with
       ``apb_pready`` in every quarter of the ``clk`` cycle), ``late_clear``
       (a disable at edges 2 to 6 of an offer), ``root_fairness`` and
       ``reset_core``. The testbench asserts both bounds and compares every
       grant with the model.
   * - E3
     - A pipeline copy of the enables at the root region. It is fed over the
       same 280 um from the west end, so it does not shorten the path, it
       moves the stop by a cycle, and its 128 new flops bring the 13 core
       chains to exactly 500 or over (6,377 flops leave 123 places).
     - medium
     - One set of 64 flops in the register block, on the direct path to the
       root arbiters. They fit the chains with at least 54 places to spare.
     - The ECO's placed and routed timing at SS and FF, flat timing in every
       mode, and the top's scan shift simulation with its chain lengths
   * - F1
     - Nine ingresses of partitions 2 and 4 backlogged to one destination at
       interval 1. Partition 4's losing ingress was offered again at the
       same phase of a 12-edge cycle, each time against partition 2, which
       was ahead because partition 4's other ingresses had won at the edges
       between, so ingress 34 was never granted again. The root's order
       bounded the partition's wait, not the ingress's.
     - high
     - The destination arbiter's pointer stays on a requesting ingress
       until it is granted, and once that head's offer loses the arbiter
       offers the head alone, which gives every ingress a grant within 296
       edges of its slot read (Specification, the bound per ingress).
     - ``root_fairness`` run (the ingress bound sweep over four start
       cycles), which fails on the release 1.1 RTL, and the model
       comparison in every run
   * - F2
     - ``rst_n`` falls just before a ``clk`` edge at which a root arbiter
       loads a grant. The synchronizer cleared at once, and its clear
       reached the grant registers through untimed arcs at different
       times, so a grant could leave half cleared and name another ingress.
     - high
     - Both reset synchronizers sample their ports on clock edges, so each
       reset is asserted and released through timed paths; the Interface
       counts the reset's edges from that.
     - The reset path check (``make reset-paths``), which fails on the
       release 1.1 netlist, the ``reset_core``, ``reset_apb`` and
       ``apb_core_reset`` runs, and sign-off timing of every mode
