Egress credit scheduler specification
=====================================

The egress credit scheduler gives each of 64 ingress ports of the switch the
right to send one 512-byte transfer to one of 64 destinations. It is built
in ASAP7 at 850 MHz from eight copies of one hardened partition,
``ecs_partition``, and a top level, ``ecs_top``. Each partition serves eight
ingresses and holds their credit wheels. The top holds the 64 root arbiters,
the rate unit, the APB interface and the MBIST control, on a spine between
two rows of four partitions.

This document is the specification of both levels. The ports, the register
map and the outcome of every conflict are in the Interface document, and the
review of this plan is in the Design review. The floorplan, the clock tree
and the power grid are in the Physical plan.

Names and numbering
-------------------

Ingress ``g`` of the chip (0 to 63) is local ingress ``i = g mod 8`` of
partition ``p = g div 8``. Partitions 0 to 3 form the top row from west to
east, and 4 to 7 the bottom row. Destinations are numbered 0 to 63.
Bus fields are packed little end first, so field ``k`` of width ``w`` is
``bus[w*k +: w]``.

Cycles are counted in ``clk`` edges. Where a step is said to happen "at edge
e", the register concerned takes its new value at that edge and shows it in
the cycle after it.

How a credit moves
------------------

1. An ingress update (``ing_valid``, ``ing_dest``, ``ing_set``) sets or
   clears one bit of that ingress's backlog bitmap.
2. The ingress's picker chooses, in round-robin order, a destination that is
   backlogged and has no credit in flight, and sets its in-flight bit. A
   lookup port reads that destination's interval from the partition's own
   interval table, and the credit is written into the ingress's wheel at slot
   (current slot + interval) by a masked write of one bit.
3. The wheel's current slot advances every two cycles. Each slot is read once
   per lap, its 64-bit mask is ORed into the eligible bitmap, and the slot is
   cleared by a full-mask write of zeros in the next cycle.
4. For each destination, an 8:1 destination arbiter picks one ingress that
   is eligible, backlogged and not on offer, and offers it to the top as a
   candidate: round robin from its pointer, which stays on an ingress until
   that ingress is granted, and that ingress alone once its offer has lost,
   so that every ingress is granted within a bound (Destination arbiter).
5. At the top, the root arbiter of each destination picks the offering
   partition that was granted least recently. It drives ``grant_valid`` and
   ``grant_ingress`` for that destination and returns a win bit to the
   winning partition. A destination that software has disabled takes no
   offer, so its credits wait in their partitions.
6. A win clears the credit's eligible and in-flight bits, so the picker can
   choose that destination again. A losing offer stays eligible and is
   offered again.
7. The rate unit turns each feedback record into a new interval for the
   record's destination and broadcasts it to all eight interval tables.

The interval is 7 bits, in units of two cycles (one slot), from 1 to 127.
The wheel has 128 slots, so a credit never lands in the slot that is being
read.

Sizing parameter and throughput
-------------------------------

``LOOKUP_PORTS`` (N) is the number of interval lookup ports per partition.
Legal values are 2 and 4, and it is a parameter of ``ecs_partition``. Each
port serves 8/N ingresses in a fixed rotation, so an ingress schedules at
most one credit every 8/N cycles. The first synthesis counted 33,088 cells
in the partition at N = 4 and 31,301 at N = 2, so N is 2, the value nearer
the estimate of 27,000 instances, and that is the parameter's default.

At N = 2 an ingress schedules one 512-byte credit every four cycles, which is
4,096 bits per 4.706 ns or 870 Gb/s, above the 800 Gb/s of its port. With
all 64 ingresses backlogged to all 64 destinations at interval 1 (the
saturation workload), the grant bus carries 16 grants a cycle, a quarter of
a grant per destination on average, against a capacity of one. At N = 4 the
figures double, to 1.74 Tb/s per ingress and 32 grants a cycle.

The figure ``cycles_per_credit`` is the mean over the 64 ingresses of the
window's length in cycles divided by that ingress's grants in the window,
over a steady-state window of at least 4,000 cycles of the saturation
workload. Its limit follows N: 4.02 at N = 2 and 2.01 at N = 4, where the
last part in 200 allows for credits that straddle the window's edges.

Partition
---------

Reset and the cycle counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's ``rst_n`` is synchronous to ``clk`` and is registered once
at the partition's input. Every register of the partition has a synchronous
reset or none. Call partition cycle 0 the first cycle in which the
registered reset is inactive, and number the partition's cycles ``k`` from
there.

A free-running 8-bit cycle counter ``k[7:0]`` resets to 0. Its low bit is the
wheel phase ``phase = k[0]``, and ``k[7:1]`` is the slot pointer ``slot``.
All wheels of a partition, and of all partitions, run on the same phase,
since every partition leaves reset at the same edge.

Wheel clear sweep
~~~~~~~~~~~~~~~~~

The wheel macros power up with unknown contents. In cycles 0 to 127 each
wheel writes zeros with the full mask to address ``k[6:0]``. The sweep flag
``swept`` is set at edge 128. Until it is set, no slot is read, no credit is
inserted and ``ing_ready`` is 0.

Ingress updates
~~~~~~~~~~~~~~~

``ing_ready[i]`` is a register, which is 1 while ``swept`` is set, the
partition is out of reset and ``mbist_mode`` is 0, so it rises at edge 129
after a reset. The port is that register ANDed with the partition's
registered reset, so it falls at the edge at which the registered reset
becomes active, and no update is taken while the partition is in reset. An update is accepted at an edge where ``ing_valid[i]`` and
``ing_ready[i]`` are both 1, and is captured in the ingress's update
register. At the next edge the backlog bit ``backlog[ing_dest]`` takes the
value of ``ing_set``. Setting a set bit and clearing a clear bit change
nothing. The update register adds one cycle, so an update accepted at edge
u acts at edge u + 1.

Credit state
~~~~~~~~~~~~

Each ingress keeps three 64-bit bitmaps, indexed by destination:

``backlog``
   the level that the ingress keeps up to date through its updates.
``inflight``
   a credit exists for the destination, in the wheel, eligible or on offer.
   There is at most one credit per ingress and destination.
``eligible``
   the credit has left the wheel and waits for, or is in, an offer.

A credit is *on offer* from the edge at which its destination arbiter loads
it into the candidate register until its result has acted, four edges later
(see the destination arbiter). The four-entry history of that arbiter holds
exactly the credits that are on offer.

At every edge, with all terms taken from register values before the edge:

* ``drop = eligible & ~backlog & ~on_offer``
* ``eligible <= (eligible | read_mask) & ~win_clear & ~drop``
* ``inflight <= (inflight | pick_set) & ~win_clear & ~drop``

``read_mask`` is the slot's read data at the edge that completes a slot read
(below) and zero otherwise. ``pick_set`` is the one-hot destination of the
picker at a pick edge. ``win_clear`` is the one-hot destination of a win
that acts at that edge for this ingress.

A credit whose destination is cleared is therefore dropped, and its
in-flight bit cleared with it: one edge after the clear if it is eligible
and not on offer, one edge after its slot read delivers it to ``eligible``
if it was still in the wheel, and one edge after its offer's result if the
offer loses. A clear that acts at the edge that loads the credit's offer
leaves the credit to its result, because the credit is on offer from that
edge. An offer that is on its way to the top can still win, so a grant can
follow a clear, and the interface document gives the window.

Picker, lookup and insert
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ingress has a round-robin pointer ``pick_ptr`` (6 bits, reset 0). In a
pick cycle of the ingress, the picker chooses the first destination ``d`` at
or after ``pick_ptr``, in increasing order modulo 64, with ``backlog[d]`` set
and ``inflight[d]`` clear. At the edge that ends the pick cycle it sets
``inflight[d]``, loads ``d`` into the pick register and sets ``pick_ptr`` to
``d + 1``. With no such destination nothing changes.

In the cycle after the pick cycle (the lookup cycle), lookup port
``i mod N`` reads ``table[d]`` and loads the interval and ``d`` into the
ingress's insert register. The insert is written into the wheel in the
first cycle after the lookup cycle with ``phase = 0``, at address
``slot + interval`` (modulo 128) with ``slot`` taken in that same cycle,
write data of all ones and a write mask with only bit ``d`` set.

The pick cycles of ingress ``i`` are:

=====  ==========================================
N      pick cycles of local ingress ``i``
=====  ==========================================
4      ``k mod 2 = i div 4``
2      ``k mod 4 = i div 2``
=====  ==========================================

At N = 2 ingress ``i`` picks when ``k mod 4`` equals ``i div 2``, looks up
on port ``i mod 2`` and inserts in the next phase-0 cycle, so each port
serves one ingress per cycle. At N = 4 ingresses 0 to 3 pick in phase 0, look up in phase 1 and insert in
the next cycle. Ingresses 4 to 7 pick in phase 1, look up in phase 0 and
insert two cycles after the lookup. In every case each lookup port serves
one ingress per cycle and each wheel takes at most one insert per phase-0
cycle. Picks only happen once ``swept`` is set.

Slot read and clear
~~~~~~~~~~~~~~~~~~~

In each cycle with ``phase = 0`` once ``swept`` is set, the wheel presents
read address ``slot`` to the macro, which takes it at the edge that ends the
cycle (cycle 0 of the pipeline below). In the next cycle (``phase = 1``)
the read data is valid and the wheel writes zeros with the full mask to the
same slot. At the edge that ends that cycle the read data is ORed into
``eligible`` as ``read_mask``. Inserts only happen in phase 0 and clears in
phase 1, so the write port never has two requests in one cycle. An insert
never targets the slot that is being read in the same cycle, because the
interval is at least 1, and a slot that is written by an insert at interval
127 was read and cleared two cycles before.

Destination arbiter
~~~~~~~~~~~~~~~~~~~

For each destination ``d`` the arbiter keeps a pointer (3 bits, reset 0), a
hold flag (reset 0), the candidate register (valid and 3-bit ingress) and a
history of the candidates of the last four edges. History entry ``h0`` is
the candidate register itself; at each edge ``h3 <= h2``, ``h2 <= h1``,
``h1 <= h0`` and ``h0`` takes the new pick. Every entry resets to invalid.
``cand_valid[d]`` and ``cand_ingress[3d +: 3]`` are the candidate register.

Ingress ``i`` *requests* ``d`` when ``eligible[d]`` and ``backlog[d]`` are
set, and is *open* when it requests and no valid history entry names it.
The *head* is the ingress at the pointer while it requests; when that
ingress does not request there is no head.

The win bit ``win[d]`` is registered at the partition's input. A registered
win refers to entry ``h3``, the offer loaded three edges earlier, and at the
next edge clears ``eligible[d]`` and ``inflight[d]`` of the ingress that
``h3`` names. A valid ``h3`` with the registered win clear is a lost offer.
A win while ``h3`` is invalid is ignored (the top never sends one). The
head's offer *has won* when a head exists, ``h3`` is valid and names it and
the registered win is 1, and *has lost* when the same holds with the win 0.

At every edge, with all terms taken from register values before the edge:

* The arbiter is *holding* when the hold flag is set or the head's offer has
  lost. Holding, it loads the head into the candidate register when the
  head's offer has lost, that is at the edge at which the loss acts, and
  nothing otherwise. Not holding, it loads the first open ingress at or
  after the pointer, in increasing order modulo 8. With nothing to load the
  candidate register loads valid 0 and ingress 0.
* The pointer steps to the next ingress, modulo 8, when the head's offer
  has won or when there is no head. Otherwise it stays.
* The hold flag takes the value: holding, a head exists and its offer has
  not won.

So the pointer stays on a requesting ingress until that ingress's offer
wins, and once the head's offer has lost, the arbiter offers the head alone,
again at the edge at which each loss acts, four edges after the offer, until
it wins or stops requesting. The history masks an ingress for four edges
after its offer, so the pick for the edge at which a win acts never names
the winner again, a credit is offered at most once before its result has
acted, and any other losing ingress is offered again by the round robin
five edges after its offer at the earliest.

**The bound per ingress.** Count edges as in the pipeline of a credit, from
its slot read at edge 0, so that the credit is eligible from edge 1. An
ingress whose credit is read at edge 0, that keeps its backlog set and
whose destination stays enabled, is granted at the grant output by edge
296. The root arbiter's order bounds the wait of a partition (Root
arbiter); the pointer and the hold flag carry that bound to each ingress:

1. *A head is granted within 36 edges.* Let an ingress be the head from
   the cycle after edge ``c`` and keep requesting. It is at the pointer, so
   whenever it is open and the arbiter does not hold, it is the arbiter's
   pick. Let ``t`` be its first offer whose result acts after edge ``c``:
   an offer still in the history at ``c``, or the offer at ``c + 1``, so
   ``c - 3 <= t <= c + 1``. If that offer wins, the grant leaves at
   ``t + 3``. If it loses, the arbiter holds from the edge ``t + 4`` at
   which the loss acts, and offers the head alone at ``t + 4``, ``t + 8``,
   and so on. Every other offer of this arbiter was loaded by ``t + 3``,
   and its result reached the root's grant register by ``t + 5``, before
   the head's offer at ``t + 4`` reaches it at ``t + 6``. From then on this
   partition is not granted ``d`` except through the head, so no partition
   moves ahead of it in the root's order, and each loss of the head moves
   the winner, which was ahead, behind it. At most seven partitions are
   ahead, so the eighth offer of the hold, at ``t + 32`` at the latest,
   wins, and its grant leaves at ``t + 35 <= c + 36``. Its win acts at
   ``t + 36 <= c + 37``, where the pointer steps on.
2. *The pointer reaches the ingress by edge 260.* From edge 1 the ingress
   requests, so the pointer cannot pass it: the pointer steps past a
   position only when nothing there requests or when the head there has
   won. At most seven positions lie from the pointer up to the ingress. The
   pointer leaves a position that holds no head one edge after it arrives,
   and one that holds a head by 37 edges after the head's tenure began
   (1), which for the position that it holds at edge 1 is by edge 38. So it
   reaches the ingress by edge ``1 + 7 x 37 = 260``.
3. The ingress is then the head, and (1) gives its grant by edge
   ``260 + 36 = 296``.

A destination disabled by its enable bit loads no offer at the root, so the
bound counts from the later of the slot read and the edge at which the bit
is set. The testbench holds nine ingresses of two partitions backlogged to
one destination, with the updates presented at four consecutive start
cycles, and checks every grant against the bound (Verification, the root
fairness run).

Interval table
~~~~~~~~~~~~~~

The table holds 64 entries of 7 bits, which reset to 127. It has two write
ports, fed by the record lane (``ivl_valid``, ``ivl_dest``, ``ivl_value``)
and the refresh lane (``ivl_refresh_*``). Both lanes are registered at the
partition's input, and an entry is written at the edge after its lane was
registered. When both lanes name the same entry at one edge, the record
lane's value is written. The N lookup ports read the registered table.

MBIST engine
~~~~~~~~~~~~

Each partition has one engine, ``ecs_mbist``, which tests its eight wheel
macros in parallel at speed. It runs when ``mbist_mode`` is 1 and
``mbist_start`` is 1 for one cycle; a start while it is running is ignored.
While ``mbist_mode`` is 1 the macros' ports are driven by the engine
through the multiplexers in ``ecs_wheel_ram``, and functional traffic is
held off (``ing_ready`` is 0, so no credit exists and no candidate is
offered). ``mbist_mode`` changes only while ``rst_n`` is asserted, and a
core reset is needed before functional use after a test, because the test
leaves patterns in the wheels.

The algorithm is March C-, as given in Memory redundancy and repair, section
"BISR: how the chip repairs itself" (at-speed March tests that record failing
addresses), in the form below, followed by five elements that test the write
mask. Every write of March C- uses the full mask. Operations run one a cycle,
writes on the write port and reads on the read port, and a read's data is
compared in the next cycle.

===  =========  ===============================================================
#    order      operations (data, write mask)
===  =========  ===============================================================
M0   any        w 0 (all)
M1   up         r 0, w 1 (all)
M2   up         r 1, w 0 (all)
M3   down       r 0, w 1 (all)
M4   down       r 1, w 0 (all)
M5   any        r 0
K1   up         w 1s (mask 0), r 0
K2   up         w 1s (mask A), r A
K3   up         w ~A (mask ~A), r 1s
K4   up         w 0s (mask A), r ~A
K5   up         w A (mask ~A), r 0
===  =========  ===============================================================

``A`` is 0x5555_5555_5555_5555, "any" runs up, and "r x" compares the whole
word with x. In K1 to K5 every bit whose mask is off is written with data
opposite to what it holds, so a mask bit that is stuck enabled, or that
follows a neighbour, changes a bit and fails the read. A mask bit stuck
disabled fails M1. The macros have no spare rows or columns, so no repair
analysis follows (Memory repair basics, on spares and redundancy analysis).

For each macro the engine keeps a fail flag and the address of the first
failing read. Both reset to 0 and are cleared by a start. ``mbist_done``
resets to 0, is cleared by a start and is set when the last read has been
compared. ``mbist_result`` is a register that shows ``{fail, address}`` of
the macro that ``mbist_select`` names, one cycle after the select; its
address field is 0 when the fail flag is 0.

Top
---

Reset distribution
~~~~~~~~~~~~~~~~~~

``rst_n`` is asynchronous. A reset synchronizer of two flops, which sample
``rst_n`` at every ``clk`` edge and have no reset of their own, gives the
core reset of the top, so the core reset is asserted and released on
``clk`` edges and reaches every register that it resets through timed
paths. Both clocks must run while a reset is held. The top's registers take
the reset at the third ``clk`` edge after ``rst_n`` falls, or at the fourth
when ``rst_n`` falls within the first flop's setup and hold window of an
edge; until then they run as before. The top's core logic leaves reset in
the cycle after the second edge at which ``rst_n`` is seen high. One pipeline register at the
top drives every partition's ``rst_n``, and the partition registers it again
(see above), so partition cycle 0 starts two edges after the top's first
cycle out of reset. ``presetn`` is synchronized to ``pclk`` in the same way
and resets the APB bridge alone. With ``test_mode`` at 1 each synchronizer
passes its reset port straight through, so that scan test controls both
resets from the pins.

Root arbiter
~~~~~~~~~~~~

Each destination's root arbiter registers the eight partitions' candidates
at its input (edge 3 of the pipeline). It grants the valid candidate whose
partition was granted least recently. The order is kept in an age matrix of
28 bits, which resets to the order 0, 1, ..., 7 (partition 0 first), and a
granted partition moves to the back. At edge 4 it loads its grant register
(``valid`` and ``{partition, local ingress}``) and the win register, which
has one bit per partition. At edge 5 the grant output register at the
spine's east end drives ``grant_valid[d]`` and ``grant_ingress[6d +: 6]``,
and each partition captures its ``win[d]``. With no valid candidate the
grant is invalid, ``grant_ingress`` is 0, no win is sent and the order stays.

Least-recently-granted order gives a bound that does not depend on the
retry period of a losing partition: a partition that offers is granted
within its eighth offer, since at most seven others are ahead of it and
each of them moves behind it when granted. That bounds the partition, not
the ingress: a partition whose other ingresses are granted between the
offers of a losing one moves to the back each time. The destination
arbiter holds on its losing head and offers nothing else, which carries the
bound to every ingress (Destination arbiter, the bound per ingress).

Destination enable
~~~~~~~~~~~~~~~~~~

Each root arbiter has an ``enable`` input, bit ``d`` of the destination
enable registers in the register block. The enable is ANDed into the D
input of the candidate register: at edge 3 a disabled destination loads
``offer_valid`` 0 for all eight partitions, as if none of them offered. No
grant and no win follow, and the age matrix holds its order.

The partitions see an ordinary loss. The offer's history entry expires
after four edges, the credit stays eligible and in flight, and the
destination arbiter offers it again: a head whose offer has lost is held
and offered alone every fourth edge. No credit is lost or duplicated, and an ingress
still holds at most one credit per destination. The ingress's other
destinations are picked as before, because the picker skips a destination
that has a credit in flight. A backlog clear while the destination is
disabled follows the rule of the credit state above: the credit is dropped,
unless it is on offer, in which case its result (a loss) decides.

Call W the edge at which a write of the enables takes effect in the
register block. An offer captured at edge W or earlier is still granted, at
the grant output's edge W + 2 at the latest, and no offer captured after W
is. After a write that sets the bit, every offer loaded at edge W or later
is captured, so the bound of eight offers holds from the first offer
loaded at or after W. With every bit set the enables take no part: from
the edge at which the last bit was set, the design runs cycle for cycle as
it would without enables from the same state. It does not run as release
1.0 did, whose destination arbiters neither held on a losing ingress nor
kept the pointer on an ungranted one.
The Interface document gives the bounds counted from ``apb_pready``.

There is one set of enables, in the register block at the spine's west
end. A pipeline copy at the root arbiters would be fed over the same wire,
so it would not shorten the path, and it would move the stop by a cycle and
add 64 flops to the core chains (the Design review, row E3).

Rate unit
~~~~~~~~~

The rate unit holds, per destination, a base interval (7 bits, reset 127)
and the last feedback record (occupancy index, 3 bits, and mark, 1 bit, both
reset 0), and holds eight occupancy factors and one mark factor (8 bits
each, reset 16). A factor is unsigned with four fractional bits, so 16 is
1.0. For destination ``d`` with stored occupancy index ``o`` and mark ``m``:

.. code-block:: text

   product  = base[d] * occupancy_factor[o] * (m ? mark_factor : 16)
   interval = min(127, max(1, product >> 8))

The occupancy index of a record is ``fb_occupancy[7:5]``. A record for port
``d`` is taken at every edge where ``fb_valid`` is 1 while the core is out of
reset. Its path, in edges after its capture at the spine's west end (edge 0):

==  ========================================================================
1   stored index and mark of ``d`` updated; base and factors read
2   product of base and occupancy factor (15 bits)
3   product with the mark factor (23 bits)
4   shift and clamp; broadcast register of the record lane loaded
5   spine pipeline register
6   partition input register
7   table entry written in every partition
==  ========================================================================

A lookup in the cycle after edge 7 reads the new interval. The refresh lane
has the same seven stages. A counter that resets to 0 names destination
``0, 1, ..., 63, 0, ...`` in turn, one a cycle: it names destination 0 in
the top's first cycle out of reset, and destination 0 enters stage 1 at the
edge that ends that cycle. The lane computes the
interval from that destination's stored record and the current base and
factors. At stage 1 the record lane's update of the stored record is not yet
visible to the refresh lane, and both lanes reach a table at the same
latency, so a refresh that reads the old record meets its record at the
table in the same cycle and loses. Every table therefore holds the value of
the current settings and records within 71 cycles after a reset, an APB
write or a record, however often records arrive. ``ivl_refresh_valid`` is 1
in every cycle once the lane's pipeline has filled after a reset.

APB bridge and core registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bridge ``ecs_apb_bridge`` is an APB slave in the ``pclk`` domain. It
hands each access to the core register block ``ecs_regs`` over a
four-phase handshake: it holds address, write flag and data stable and
raises a request; the core side performs the access, holds the read data
and error flag stable and raises an acknowledge; the bridge ends the APB
access with ``apb_pready`` and the acknowledge's data and error, then drops
the request; the core side drops the acknowledge; and the bridge waits for
that before it takes the next access. An idle bridge takes an access at its
first enable edge. Request and acknowledge each cross
through a two-flop synchronizer. A core reset clears the acknowledge.

The core side decides every outcome. A request that the core side finds
asserted in its first cycle after a core reset is acknowledged with an error
and not performed. The bridge also synchronizes the core reset into
``pclk``; an access that it starts while it sees the core in reset ends with
``apb_pslverr``, has no effect and raises no request. During ``presetn`` the
bridge drives ``apb_pready`` and ``apb_pslverr`` low and takes no access.

The register block holds the 64 destination enables as two words of
``clk`` flops, each behind its own clock gate, which opens for a performed
write of that word and during the core reset. The core reset clears them,
and ``presetn`` does not reach them. The enables are scan flops in the
top's core chains.

MBIST control
~~~~~~~~~~~~~

A write of 1 to ``CTRL.MBIST_START`` drives ``mbist_start`` of all
partitions for one cycle, when ``mbist_mode`` is 1. ``mbist_select`` comes
from ``MBIST_SELECT``, and the top registers every partition's
``mbist_result`` and ``mbist_done`` before the register block reads them.

Pipeline and latency
--------------------

Edge 0 is the edge at which a slot's read address enters the macro.

====  =========  ==========================================================
Edge  Level      Step
====  =========  ==========================================================
0     partition  slot read (macro clock to output 218 ps at typical)
1     partition  read data ORed into ``eligible``
2     partition  destination arbiters pick; candidate register loaded
3     top        candidate captured at the root arbiter's input register,
                 gated by the destination's enable
4     top        root arbitration; grant and win registers loaded
5     top        grant output register loaded; win captured at the partition
6     partition  ``eligible`` and ``inflight`` of the winner cleared
====  =========  ==========================================================

A grant reaches the die edge five cycles after its slot read, against a
bound of eight, which leaves three cycles for repeater stages that the spine
may need. A record reaches every table seven cycles after the top captures
it, against a bound of eight. Root arbitration takes one cycle.

A lone credit that is granted at once is picked again in the ingress's
first pick cycle after its win acts, so at N = 2 the grants of one ingress
and destination without contention are 2v + 12 cycles apart for an even
interval v and 2v + 10 for an odd one, and under contention never less than
11 cycles apart. From the ports, a lone credit of ingress ``g`` for
destination ``d`` at interval ``v`` is granted at a fixed offset after the
update that sets its backlog: the update acts one edge after it is accepted, the picker's next
pick cycle picks it, and the insert lands ``v`` slots after the slot pointer
of the insert cycle. The grant appears at edge 5 after the slot read. The
reference model gives the exact cycle; the testbench checks every grant
against it, and checks the bound of eight from the slot read.

Clocks, modes and resets
------------------------

======  ============================  ==========  ==================
Clock   Source                        Period      Modes
======  ============================  ==========  ==================
clk     port ``clk``                  1.176 ns    ``func``, ``mbist``
clk     port ``clk``                  10 ns       ``shift``
pclk    port ``pclk``, asynchronous   10 ns       all
======  ============================  ==========  ==================

Uncertainty is 30 ps for setup and 8 ps for hold on every clock. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV.

=======  =============  ===========  ==============
Mode     ``test_mode``  ``scan_en``  ``mbist_mode``
=======  =============  ===========  ==============
func     0              0            0
shift    1              1            0
mbist    0              0            1
=======  =============  ===========  ==============

Scan is full scan, inserted by the flow, in chains of at most 500 flops,
with one ``scan_in`` and ``scan_out`` bit per chain: 9 in the partition and
86 at the top (72 partition chains, 13 core chains and one ``pclk`` chain).
The counts follow the first synthesis, with 3,679 flops per partition and
about 6,400 in the top's ``clk`` domain.
Only the reset synchronizers' own flops are left out. The clock gates are
the kit's ICG cells behind ``ecs_clock_gate``, and ``test_mode`` drives
their test enable.
