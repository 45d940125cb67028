# hakone-ecs

hakone-ecs is the egress credit scheduler of a 64-port AI cluster switch, in
ASAP7 at 850 MHz. It gives each of 64 ingress ports the right to send one
512-byte transfer to one of 64 destinations, at a rate that egress feedback
sets for each destination. It is built from one hardened partition,
`ecs_partition`, placed eight times in two rows of four, and a top,
`ecs_top`, whose root arbiters, rate unit and APB interface sit on a spine
between the rows. Each partition serves eight ingresses with a 128-slot
credit wheel per ingress in a two-port register file macro.

![Top after global placement, with the eight partitions as abstracts](runs/pictures/top_global_place.png)

The picture is the top after global placement (`make place-top`), with the
partitions as their abstracts, the root arbiters at the spine's centre, the
rate unit and APB at its west end and the grant registers at its east end.

The design is not signed off. The partition is routed, with its GDS and
timing views, and its whole sign-off run passes every check but the static
drop, three slew limits and the locked throughput goal. The top is placed
with its clock trunk and routed globally without overflow, and is not
yet routed in detail (see Status).

## Targets and results

Figures of the partition come from its whole sign-off run
(`signoff run signoff/ecs_partition.toml --record`, on the routed
partition), unless the run column names another. That run ended SIGNOFF
FAIL on the drop and slew items, which were listed as pending after it
started, with the throughput goal open. The top is not routed yet.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 30 ps | partition +64 ps worst setup slack, every mode; top +148 ps with ideal clocks | partition sign-off; top `make place-top` |
| Hold at SS and FF | 8 ps uncertainty | partition +7.6 ps worst (FF) | partition sign-off |
| Clock skew and slew | port registers within 59 ps of their mean; 60 ps clock slew | partition port skew 24 ps, skew 54 ps, clock slew 39 ps, insertion 233 ps at SS | partition sign-off |
| Throughput, `cycles_per_credit` | 4.02 at two lookup ports (specification); 2.01 locked | 4.00 | bench run `test=workload` |
| Slot read to grant at the die edge | 8 cycles | 5 cycles | bench run `test=latency` |
| Feedback record to interval in every partition | 8 cycles | 7 cycles | bench run `test=latency` |
| Partition cells | 27,000 estimate, 54,000 ceiling | 31,618 synthesized, 34,463 placed | partition sign-off |
| Top cells | 16,000 estimate, 32,000 ceiling | 23,208 synthesized | `make synth-top` |
| SLVT share | at most 25% of cells | partition 12.8%, top 13.5% | `scripts/vt_share.py` in both synthesis runs |
| Partition utilization | 54% | 54.1% after placement, 57.2% routed with taps and hold buffers | `make place-partition`, partition sign-off |
| Scan chains | at most 500 flops | partition 9 chains of 408 and 409; top not stitched yet | `make scan-sim-partition` |
| Top channels | at most 12 um | 10.3 um | `make floorplan-top` |
| Top global route | no overflow on the 56.7 um spine | 0 overflow on M2 to M7 | `make route-top` |
| Static IR drop | 3% per rail at 1.25x workload power (0.8% partition, 1.6% top at its own power) | partition 2.32% VDD, 2.40% VSS (missed); top not measured | partition sign-off |
| Slew, capacitance, fanout | Liberty's limits | partition: 3 pins over the 0.32 ns slew limit by up to 11 ps (missed) | partition sign-off |
| DRC, LVS, antennas | no class of error beyond a stock block's | partition: DRC and LVS pass, no antenna rule in the kit; top not run | partition sign-off |
| Equivalence, gate simulation | the final netlist equals the synthesized one and the RTL | partition: pass | partition sign-off |
| RTL coverage | 90% of lines and branches | 100% lines, 100% branches | `signoff run signoff/ecs_top.toml --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 19 of 20; partition 30 of 30 and 20 of 20 | `signoff run ... --only mutants` at both levels |

## Status

Closed: the specification, interface and review table; the RTL of both
levels at full size; the cycle-accurate reference model; the self-checking
testbench (twelve runs, which pass at both levels through `signoff run
--only lock,design,bench`), the mutant and coverage checks and six planted
design faults that the testbench catches; the scan shift, four-state reset
and MBIST netlist simulations; the constraints of both levels in all three
modes; the partition from synthesis to GDS and timing views at 850 MHz,
with setup and hold met in every mode at SS, TT and FF, DRC, LVS,
equivalence and gate-level simulation passing; synthesis, floorplan, power
grid, placement, clock trunk and global route of the top.

Open, each listed in `signoff/pending` where the sign-off command measures
it: the partition's static drop (2.4% against its 0.8% share, worst at the
outermost wheel macros), three slew limits missed by up to 11 ps, the top's
routing, GDS and sign-off run, the top's scan stitching, flat timing across
both levels and the summed drop. The locked throughput limit of 2.01 holds
only at four lookup ports, while the first synthesis set two, so that goal
stands in `signoff/pending`. `make signoff` stops at the top's missing
detailed route and GDS stages.

## Tools

The project needs these installed tools, and uses the ASAP7 platform of
OpenROAD-flow-scripts where it lies (`FLOW_HOME`, default
`/opt/orfs/flow`):

- `signoff`, the project's sign-off command; only its SIGNOFF PASS is
  signed off
- Yosys with `read_slang`, OpenROAD and OpenSTA
- Verilator 5 and Icarus Verilog
- KLayout, Python 3 with numpy, and GNU make

## Test command

    make ci

It runs both levels' testbench and mutants under `signoff`, the partition
through global placement with its floorplan and scan check, the project's
own checks on inputs that they must reject, and `signoff --early` on both
levels, and ends with a line `N passed, N failed`. `.ci/run` calls it.

## Building

| Target | Result |
| --- | --- |
| `make synth-partition` | partition netlist and SLVT share |
| `make lookup-ports` | partition cell counts at two and four lookup ports |
| `make place-partition` | floorplan, scan, power grid and placement of the partition, its picture and floorplan check |
| `make synth-top` | top netlist with the partition as a black box |
| `make place-top` | top floorplan, power grid and global placement |

Every stage writes a database under `build/` and reruns only when the
content of its inputs changes. `build/` may be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, with its pipeline and latencies
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/physical.rst`: floorplan, pins, power grid, drop budget and clock plan
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the testbench runs, planted faults, mutants and own checks
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs and their records
