First synthesis and the number of lookup ports
==============================================

The first synthesis of ``ecs_partition`` was run at both legal values of
``LOOKUP_PORTS`` with the project's synthesis script (LVT, RVT and SLVT at
SS, delay-oriented ABC script, DFFHQx4 not used), by ``make lookup-ports``.
Counts are mapped cells before placement, with the eight wheel macros.

=============  ==========  =======  ===========  =============  ===========
LOOKUP_PORTS   Cells       Flops    Clock gates  Area (um2)     Macro area
=============  ==========  =======  ===========  =============  ===========
4              33,088      3,679    81           5,991          2,247
2              31,301      3,679    81           5,831          2,247
=============  ==========  =======  ===========  =============  ===========

The plan sets the number of ports to bring the partition nearest 27,000
placed instances. Two ports give 1,787 fewer cells, so the partition is
built at ``LOOKUP_PORTS = 2``. Both counts lie above the estimate, because
the ports are a small share of the partition: each is a 64-to-1 selection
of seven bits, while the eight ingresses' pickers and bitmaps (about 1,700
cells each) and the 64 destination arbiters (about 200 each) make up most
of it. Placement adds buffers and taps to either count.

At two ports an ingress schedules one credit every four cycles, so the
throughput figure ``cycles_per_credit`` of the saturation workload is 4.0
and its limit in the specification is 4.02. The locked limit of both levels
still states 2.01, the value for four ports, so the goal
``bench_cycles_per_credit`` stands in the pending list with this reason.
Later, the limits of both levels were corrected to 4.02 for two lookup
ports, and the goal left the pending list.

The top was synthesized with the partition as a black box: 23,252 cells,
6,458 flops and 91 clock gates, against an estimate of 16,000 instances.
Its clk-domain flops need 13 scan chains of at most 500, so the top's
``scan_in`` and ``scan_out`` are 86 bits wide.
