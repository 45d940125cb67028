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

Two more causes were examined on the clock-tree database and are not yet
in the flow:

* The core grid joins every row's rails to each M7 strap by a via stack,
  also in the spine, where the M5 and M6 straps already join them. Those
  stacks cut the spine's horizontal tracks at 58 places. Removing them in
  the spine took 28,800 vias and pads off, but left the rails of the west
  end band at the spine's edges without a feed (check_power_grid), so the
  end bands must keep theirs. The effect on the overflow was not measured.
* A layer adjustment of 0.15 in place of 0.25 was started and stopped
  before its result, for time.

Next steps are to keep the stacks out of the spine but in the bands, to
measure the root arbiters' own pin density against the plan's spine
sizing, which counted only the signals crossing the spine and not the
scan and repair nets, and to judge each change at global route before
detailed routing starts.
