Interface
=========

This document gives what is seen at the ports of ``ecs_top`` and
``ecs_partition`` and in the APB registers, with the outcome wherever two
requests meet on one address or resource. Timing inside the levels is in the
specification. All ``clk`` outputs come from registers.

Top ports
---------

=====================  =====  =====  ========  ===========================================
Port                   Dir    Width  Clock     Meaning
=====================  =====  =====  ========  ===========================================
``clk``                in     1      -         core clock, 850 MHz
``rst_n``              in     1      async     core reset, active low
``ing_valid``          in     64     clk       update valid, one bit per ingress
``ing_set``            in     64     clk       1 sets, 0 clears the backlog bit
``ing_dest``           in     384    clk       destination of the update, 6 bits per ingress
``ing_ready``          out    64     clk       the ingress accepts an update
``fb_valid``           in     1      clk       feedback record valid; there is no ready
``fb_port``            in     6      clk       destination (egress port) of the record
``fb_occupancy``       in     8      clk       egress occupancy
``fb_mark``            in     1      clk       congestion mark
``grant_valid``        out    64     clk       one grant for the destination this cycle
``grant_ingress``      out    384    clk       granted ingress, 6 bits per destination
``pclk``               in     1      -         APB clock, 100 MHz, asynchronous to ``clk``
``presetn``            in     1      async     APB reset, active low
``apb_paddr``          in     12     pclk      byte address; bits 1 and 0 are ignored
``apb_psel``           in     1      pclk      APB select
``apb_penable``        in     1      pclk      APB enable
``apb_pwrite``         in     1      pclk      APB write
``apb_pwdata``         in     32     pclk      APB write data
``apb_prdata``         out    32     pclk      APB read data
``apb_pready``         out    1      pclk      APB ready
``apb_pslverr``        out    1      pclk      APB error
``test_mode``          in     1      static    scan test mode
``scan_en``            in     1      clk       scan shift enable
``mbist_mode``         in     1      static    MBIST mode; changes only during ``rst_n``
``scan_in``            in     86     clk       one bit per scan chain
``scan_out``           out    86     clk       one bit per scan chain
=====================  =====  =====  ========  ===========================================

``grant_ingress[6d +: 6]`` is ``{partition, local ingress}`` and is 0 when
``grant_valid[d]`` is 0. Scan chains ``0`` to ``71`` are partition ``c div 9``'s
chain ``c mod 9``, chains 72 to 84 are the top's ``clk`` chains and chain 85
is its ``pclk`` chain. In functional and MBIST mode ``scan_out`` is not
specified.

Partition ports
---------------

=========================  =====  =====  ==========================================
Port                       Dir    Width  Meaning
=========================  =====  =====  ==========================================
``clk``                    in     1      core clock
``rst_n``                  in     1      core reset, synchronous to ``clk``
``ing_valid``              in     8      update valid per local ingress
``ing_set``                in     8      set or clear
``ing_dest``               in     48     destination, 6 bits per ingress
``ing_ready``              out    8      update accepted
``cand_valid``             out    64     candidate valid per destination
``cand_ingress``           out    192    candidate local ingress, 3 bits per destination
``win``                    in     64     the last-but-two candidate won
``ivl_valid``              in     1      record lane valid
``ivl_dest``               in     6      record lane destination
``ivl_value``              in     7      record lane interval
``ivl_refresh_valid``      in     1      refresh lane valid
``ivl_refresh_dest``       in     6      refresh lane destination
``ivl_refresh_value``      in     7      refresh lane interval
``mbist_start``            in     1      one-cycle start of the memory test
``mbist_select``           in     3      macro whose result is shown
``mbist_done``             out    1      the test has ended
``mbist_result``           out    8      ``{fail, first failing address}``
``test_mode``              in     1      scan test mode
``scan_en``                in     1      scan shift enable
``mbist_mode``             in     1      MBIST mode
``scan_in``                in     9      one bit per chain
``scan_out``               out    9      one bit per chain
=========================  =====  =====  ==========================================

``cand_ingress`` is 0 where ``cand_valid`` is 0. The top sends ``win[d]`` to
a partition exactly three edges after the edge that loaded its valid
candidate for ``d``, and only if that candidate won.

Ingress updates
---------------

An update is accepted at an edge where ``ing_valid`` and ``ing_ready`` are 1.
``ing_ready`` is 0 while the core reset holds the partition, during the
wheel clear sweep that follows it and throughout MBIST mode, and is 1
otherwise. The core reset is asserted through the two flops of its
synchronizer and reaches the partition through two more registers, so
``ing_ready`` falls at the fourth ``clk`` edge after ``rst_n`` falls (the
fifth when ``rst_n`` falls within the synchronizer's setup and hold window
of an edge). An update accepted at the first to fourth (or fifth) edge is
dropped by the reset, as every backlog is. It rises at the
partition's edge 129 after a reset, which is 131 edges after the top's first
cycle out of reset. Updates offered while ``ing_ready`` is 0 are not taken.

Backlog is a level. A set for a destination starts a credit when the picker
reaches it. Once a clear of destination ``d`` is accepted at edge ``u``,
``grant_valid[d]`` with this ingress can still rise at the output register's
edges ``u + 1`` to ``u + 4``, for an offer that was already loaded; from edge
``u + 5`` on there is no grant to this ingress for ``d`` until a set is
accepted. A set accepted later starts a new credit only once the old one,
if any, has been granted or dropped, so there is never more than one credit
for an ingress and destination.

Grants
------

Each destination gets at most one grant a cycle, and none while its bit in
``DEST_ENABLE_LO`` or ``DEST_ENABLE_HI`` is 0. A grant names the ingress
whose credit won the root arbitration, and every grant consumes exactly one
credit. A lone credit of interval ``v`` is granted at the output edge five
edges after its slot read, and its slot read happens ``v`` slots after the
slot of its insert.

Feedback
--------

A record is taken at every edge where ``fb_valid`` is 1, from the top's
first cycle out of core reset. Records taken after ``rst_n`` falls are
lost: the reset reaches the rate unit at the third ``clk`` edge and the
interval tables at the fifth (one edge later each within the
synchronizer's setup and hold window), and every table returns to 127. A
record for port ``d`` gives the interval that a lookup for ``d`` uses in
every partition from the eighth cycle after its capture edge onward (the
table is written at edge 7), until the next record or refresh for ``d``.
Two records for one port in consecutive cycles are both applied, in order.

APB registers
-------------

Every register is 32 bits wide and word aligned. Bits that the table does not
name read 0 and ignore writes. A write to a read-only register is ignored
and ends without error. An access to an address that the table does not
list ends with ``apb_pslverr`` and has no effect; a read then returns 0.

=======  ======================  ======  ==============  ==============================================
Offset   Name                    Access  Reset           Fields
=======  ======================  ======  ==============  ==============================================
0x000    ``ID``                  RO      0x0EC5_0110     design identifier
0x004    ``CTRL``                WO      0               bit 0 ``MBIST_START``: write 1 to start the test
0x008    ``STATUS``              RO      0               bit 0 ``MBIST_DONE`` (all partitions), bit 1 ``MBIST_MODE``
0x00C    ``MBIST_SELECT``        RW      0               bits 2:0, macro (local ingress) whose results are read
0x010    ``MBIST_RESULT_LO``     RO      0               byte ``p``: partition ``p``'s ``{fail, address}``, p = 0 to 3
0x014    ``MBIST_RESULT_HI``     RO      0               byte ``p - 4``: partition ``p``'s result, p = 4 to 7
0x020    ``OCC_FACTOR_LO``       RW      0x1010_1010     byte ``k``: occupancy factor ``k``, k = 0 to 3
0x024    ``OCC_FACTOR_HI``       RW      0x1010_1010     byte ``k - 4``: occupancy factor ``k``, k = 4 to 7
0x028    ``MARK_FACTOR``         RW      0x0000_0010     bits 7:0, mark factor
0x030    ``DEST_ENABLE_LO``      RW      0               bit ``d``: destination ``d`` enabled, d = 0 to 31
0x034    ``DEST_ENABLE_HI``      RW      0               bit ``d - 32``: destination ``d`` enabled, d = 32 to 63
0x100    ``BASE_j``, j = 0..15   RW      0x7F7F_7F7F     byte ``b`` bits 6:0: base interval of destination ``4j + b``
=======  ======================  ======  ==============  ==============================================

``BASE_j`` lies at ``0x100 + 4j``. Bit 7 of each byte reads 0. A base of 0
gives a product of 0, which the clamp turns into interval 1.

``ID`` was 0x0EC5_0100 in release 1.0. Release 1.1 adds the two
``DEST_ENABLE`` registers, and the new value lets software tell the
releases apart.

A destination whose enable bit is 0 gets no grant. Its credits are kept in
the partitions and granted once the bit is set again, so you can stop the
credits to an egress port whose link is down without a reset and without
touching the other 63 destinations. The core reset clears both registers,
and ``presetn`` leaves them as they are.

``CTRL`` reads 0. ``MBIST_START`` has an effect only while ``mbist_mode`` is
1. ``MBIST_DONE`` is 1 when every partition's ``mbist_done`` is 1. A read of
``MBIST_RESULT_*`` after a write to ``MBIST_SELECT`` has completed returns
the newly selected macro's results. While a test runs, the results read as
the engines hold them.

Register accesses take effect at the core side when its synchronizer has
seen the request, so a write changes the rate unit some cycles before
``apb_pready`` rises. Every table holds the new settings within 71 cycles
of ``apb_pready``.

Boot sequence
~~~~~~~~~~~~~

Every destination comes out of a core reset disabled, after power-up and
after every reset that you apply alone, such as the one that ends a memory
test. After each core reset:

1. Wait until the bridge sees the core out of reset, two ``pclk`` edges
   after the core leaves it. An access before that ends with
   ``apb_pslverr``, except one taken in the core's last ``clk`` cycle in
   reset, before the bridge has seen the reset: it can be performed after
   the reset and then ends without error.
2. Write ``BASE_j``, the occupancy factors and the mark factor as needed.
3. Write ``DEST_ENABLE_LO`` and ``DEST_ENABLE_HI`` with a 1 for every
   egress port whose link is up.

Afterwards, write a 0 to a port's bit when its link goes down and a 1 when
it comes back.

Enable timing
~~~~~~~~~~~~~

A write of the enables takes effect at the core edge W at which the core
side performs it. The acknowledge then crosses into ``pclk`` through two
flops and the bridge's answer register, so ``apb_pready`` rises more than
two ``pclk`` periods (20 ns, 17 ``clk`` cycles) after W, and the phase of
``pclk`` moves the exact count from one access to the next. The bounds are
therefore given from P, the first ``clk`` edge at which ``apb_pready`` of
the write is 1. Only the reference model knows W.

=====================  ========================================================================
Write                  Bound
=====================  ========================================================================
clears bit ``d``       No ``grant_valid[d]`` at edge P or later, until a write sets the bit.
sets bit ``d``         Every partition that holds a credit for ``d``, eligible at edge W and
                       backlogged until it is granted, is granted ``d`` by edge P + 24.
=====================  ========================================================================

The numbers follow from the pipeline. P is at least W + 18, because
W + 17 comes 19.99 ns after W. An offer captured at edge W is granted at
W + 2, which is at least 16 edges before P. An offer loaded at W or later
is captured with the bit set, and its grant leaves three edges after the
load.

While an ingress of a partition requests ``d``, the partition's arbiter for
``d`` loads an offer at one edge or more of every five. Take an edge E with
no load at E - 4 to E - 1. No history entry is valid at E, so an arbiter
that does not hold at E loads an open ingress there. A holding arbiter
loads the head at the edge at which its loss acts and nothing until that
load's result acts four edges later, where a loss loads the head again, a
win is the partition's grant and ends the hold, and a head that has stopped
requesting ends the hold without a load. With no load from E - 4 on, the
last load was by E - 5 and its result acted by E - 1 without a load, so the
arbiter does not hold at E. Five edges between loads do occur: a losing
ingress that is not the head stays masked by the history until the edge
after its loss acts, and a held head that stops requesting at the edge at
which its loss acts leaves that edge without a load.

After a setting write, a partition that holds a credit therefore loads an
offer by W + 4 and then at least every fifth edge. Least-recently-granted
order grants it within eight offers, by W + 4 + 7 x 5 + 3 = W + 42, which
is P + 24 at the latest. Grants of ``d`` can start from W + 3, so they
usually resume before ``apb_pready``.

Where requests meet
-------------------

==========================================  ==================================================================
Case                                        Outcome
==========================================  ==================================================================
Insert and clear on one wheel               Never in one cycle: inserts are written in phase 0 and clears in phase 1.
Insert and slot read on one address         Cannot happen: the insert address is the read slot plus 1 to 127.
Update against a slot read                  The read data sets ``eligible`` whatever the backlog; a credit whose
                                            backlog is clear is dropped at the next edge unless it is on offer.
Clear at the edge that loads an offer       The credit is on offer from that edge, so its result decides: a win
                                            grants it, a loss drops it one edge after the result.
Win and a new pick for that destination     The history masks the winner for the edge at which its win acts,
                                            so the new pick names another ingress or none.
Pick and drop                               Disjoint: a pick needs the backlog set, a drop needs it clear.
Record and refresh on one table entry       The record lane's value is written.
Two records for one port in a row           Both are written, one cycle apart, in order.
APB write while the core is in reset        If the bridge sees the reset, the access ends with ``apb_pslverr``
                                            and no request. Otherwise the core side, in its first cycle out of
                                            reset, acknowledges the request with an error and does not perform it.
                                            An access taken in the core's last ``clk`` cycle in reset, before the
                                            bridge has seen the reset, can reach the core side after its first
                                            cycle out of reset; it is then performed and ends without error.
APB access in the first cycle after
``presetn`` ends                            Taken, with wait states until the synchronized acknowledge is low.
APB access in the first cycle after
``rst_n`` ends                              Ends with ``apb_pslverr`` if the bridge still sees the reset, else is
                                            performed; the bridge sees the core out of reset two ``pclk`` edges
                                            after the core leaves it.
Core reset during an access                 The core's acknowledge clears. A request still held is answered with
                                            an error in the core's first cycle out of reset. A write performed
                                            before the reset is undone by the reset.
APB reset during an access                  The access is abandoned, and a write that the core side has already
                                            performed keeps its effect. After the reset the bridge takes no
                                            access (``apb_pready`` stays 0) until the core side has dropped the
                                            acknowledge of the abandoned handshake.
``MBIST_START`` while a test runs           Ignored.
Clearing enable write, captured offer       An offer captured at the root arbiter at edge W or earlier is
                                            granted, at edge W + 2 at the latest. Later offers are not
                                            captured, and their credits stay eligible and in flight.
Setting enable write, held credits          The held credits are offered again and granted in
                                            least-recently-granted order. The bound of eight offers holds
                                            from the first offer loaded at or after edge W.
Backlog clear while disabled                The credit is dropped as for any clear, one edge after the clear
                                            acts, or one edge after the result of its offer (a loss) if it is
                                            on offer. No grant follows, and a later set starts a new credit.
Core reset with destinations disabled       Both enable registers return to 0 and no destination is granted
                                            until its bit is written. A write of the enables in the first
                                            cycle after the reset follows the row for that cycle above.
APB reset during an enable write            The write is abandoned. If the core side has performed it, the
                                            enables keep the new value, otherwise the old one; ``presetn``
                                            itself never changes them.
==========================================  ==================================================================

Resets
------

A core reset (``rst_n``) alone returns every core register, all eight
partitions and the rate unit to their reset values, drops every backlog,
credit and offer, and starts a new wheel clear sweep. It clears both
enable registers, so no destination is granted until software enables it
again. The APB bridge keeps running and answers accesses as the table
above says. Both resets are asserted and released through two-flop
synchronizers, so both clocks must run while a reset is held.
``grant_valid`` is 0 from the third ``clk`` edge after ``rst_n`` falls,
or from the fourth when ``rst_n`` falls within the synchronizer's setup
and hold window of an edge. A grant at an earlier edge names the ingress
whose credit won, as every grant does. Grants resume only after new
updates.

An APB reset (``presetn``) alone resets the bridge and its synchronizers,
from the third ``pclk`` edge after ``presetn`` falls (the fourth within the
setup and hold window): ``apb_pready`` and ``apb_pslverr`` are 0 from that
edge until the reset ends, and an access can still end at an earlier edge.
Scheduling, grants and all register contents, the enables included, are
unaffected.
