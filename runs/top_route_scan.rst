Top global route after scan
===========================

The top's first global route, before its own flops were scan flops, had no
overflow on M2 to M7 after four of the router's extra rounds, with the root
region sized for 50% and the congestion map red only at the root arbiters.
Once the top's 6,458 flops were swapped to scan flops and stitched into 14
chains, the same stage no longer converged. The route stage stops on any
overflow before repair, so the top has no detailed route, GDS or sign-off
run yet.

=============================================  =============  ==========
Global route                                   Total overflow  Wire (um)
=============================================  =============  ==========
No top scan, regions at 50% (first pass)       0              768,292
Scan, regions at 50%, chains in 8 um columns   171,998        1,177,763
Scan, regions at 35%, chains in 2 um columns   143,623        -
=============================================  =============  ==========

The first row is the committed first pass. The second is the same global
route command, with two extra rounds, on a clock tree built against the
first partition's views. The third is ``make route-top`` with its ten
rounds and a second ten after the router dropped the clock's non-default
rules. In the last run the overflow is 76,040 tracks on M2, 29,776 on M4 and
26,410 on M3, with M7 at 2% use. It lies at the root arbiters and along
the spine 25 um on either side of them (x 200 to 400 um), and in the
middle channel next to the spine. The half-perimeter wire length after the
clock tree rose from 662,168 um without scan to 918,484 um with the first
stitching and 804,223 um with the second, so the scan wiring and the
wider regions account for part of the demand but not for an overflow of
this size.

Cause and cure
--------------

The cause was found in the placement of the scan flops, not in the scan
wiring. The top's scan swap (``flow/top_scan_swap.tcl``) made each scan twin
as a new instance under the flop's name, and the new instance did not
inherit the flop's placement group. 4,620 root arbiter flops, and the flops
of the west and east logic, were then placed freely: some in the middle
channel and beside the partitions, with repeaters from repair in the
channels, so that 42,145 of the 69,377 tracks of overflow that the report
lists stood in gcells over the partitions, which have no capacity, on nets
between two such cells below the spine. The swap now adds each twin to its
flop's group and stops when a group's size changes (root 15,268, west 5,811
and east 944 members before and after).

Each change below was judged at global route on the same clock tree
database, ten rounds, four threads:

=================================================  ==============  =========  ===========
Global route                                       Total overflow  Wire (um)  Router time
=================================================  ==============  =========  ===========
Scan, groups lost, regions at 35% (before)         143,623         1,056,173  2 h 05 min
Groups kept, regions at 35%, M2 to M7 at 0.25      169             832,584    4 min 39 s
Groups kept, regions at 50%, M2 to M7 at 0.25      15              821,524    4 min 31 s
Groups kept, regions at 50%, M6 and M7 at 0.10     0               805,480    3 min 24 s
=================================================  ==============  =========  ===========

In the second and third rows the overflow lies only at the root region's
east edge, horizontally (x 320 to 350 um), where the eastern candidate
buses and the grant bus enter it; the wider region of the second row
lengthened the buses inside it more than it eased them. M6 was 24% and M7
0.5% used, and neither carries a cell pin, so the last row holds back a
tenth of their tracks in place of a quarter, and keeps a quarter on M2 to
M5. That is the committed stage (``make route-top``): zero overflow on
every layer before and after repair, worst setup slack +23.4 ps at SS and
worst hold slack +10.0 ps at FF on the global route's parasitics.

.. image:: pictures/top_congestion.png

The map is of that run. The root region at the spine's centre is the most
used part; the partitions are abstracts and show as fully blocked.

The rail via stacks in the spine, which an earlier examination named as a
further cause, were left as they are: with the groups kept, the route
converged without removing them.
