# hakone-ecs

hakone-ecs is the egress credit scheduler of a 64-port AI cluster switch, in
ASAP7 at 850 MHz. It gives each of 64 ingress ports the right to send one
512-byte transfer to one of 64 destinations, at a rate that egress feedback
sets for each destination. It is built from one hardened partition,
`ecs_partition`, placed eight times in two rows of four, and a top,
`ecs_top`, whose root arbiters, rate unit and APB interface sit on a spine
between the rows. Each partition serves eight ingresses with a 128-slot
credit wheel per ingress in a two-port register file macro.

<img src="runs/pictures/top_route.png" width="640" alt="Routed ecs_top">

The routed top after its third ECO round (`make eco-top`, run record on
the repairs layout): the eight partitions in two rows, and the spine
between them with the root region shaded at its centre.

This commit's design is release 1.1 with four repairs (below), laid out
anew at both levels in this repository's build. Both levels are signed
off: the partition with SIGNOFF PASS and 28 checks passed, the top with
SIGNOFF PASS and 30 checks passed, each a whole run with `--record`, and
every own check named below passes on that build.

## Targets and results

Figures come from this commit's layout and sign-off runs (run record on
the repairs layout) unless the run column names another.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 30 ps | partition +45.1 ps worst setup slack, every mode; top +91.5 ps at SS in every mode (sign-off slack check, 45 of 45 items); flat, both levels linked: +79.8 ps at SS | both sign-off runs; `make flat-timing` |
| Hold at SS and FF | 8 ps uncertainty | partition +6.3 ps worst (FF); top +10.3 ps at FF; flat +5.9 ps at FF in every mode | both sign-off runs; `make flat-timing` |
| Clock skew and slew | port registers within 59 ps of their mean; 60 ps clock slew | partition port skew 17.1 ps, clock slew 36.9 ps at TT, port registers' mean arrival 236.5 ps at SS; top port skew 20.3 ps in func and MBIST (24.0 ps in shift, against 500 ps), clock slew 41.6 ps at TT, mean arrival 529.3 ps at SS; flat, the top's clk registers span 48.1 ps at SS and all registers of both levels 95.2 ps, the feedback and grant port registers within 5.4 ps of their mean | both sign-off runs; `make clock-tree` |
| Throughput, `cycles_per_credit` | 4.02 at two lookup ports | 4.00 | partition sign-off, bench run `test=workload` |
| Ingress wait under contention | a bound that the specification states | 296 edges from slot read to grant, derived; the longest seen 144 edges (all 64 ingresses on eight destinations), and at least 222 grants per contender in 4,000 cycles for the nine contenders of destination 62 at every start cycle | bench run `test=root_fairness` |
| Slot read to grant at the die edge | 8 cycles | 5 cycles | bench run `test=latency` |
| Feedback record to interval in every partition | 8 cycles | 7 cycles | bench run `test=latency` |
| Partition cells | 27,000 estimate, 54,000 ceiling | 33,675 synthesized | partition sign-off |
| Top cells | 16,000 estimate, 32,000 ceiling | 23,405 synthesized | top sign-off |
| Placed instances | about 232,000 (8 x 27,000 + 16,000) | 327,754 standard cells: 36,559 in each partition and 35,282 in the top, with 72 macros | `make instance-count` |
| Outline | partition at most 11,900 um2, top 137,300 um2 | partition 130.086 x 91.260 um (11,872 um2), top 557.334 x 245.700 um (136,937 um2) | both sign-off runs |
| SLVT share | at most 25% of cells | synthesized: partition 11.7%, top 13.4%; final netlists: partition 8.0%, top 6.7% | `make synth-partition`, `make synth-top`, `make vt-final` |
| Partition utilization | 54% | 55.7% after placement (the outline is frozen, and the mend of the arbiter added 5% to the synthesized cell area) | `make place-partition` |
| Scan chains | at most 500 flops | partition 9 chains, longest 416; the shift simulation through all 86 chains of the final netlists passes (longest 496) | `make scan-sim-partition`; `make scan-sim-top` |
| Top channels | at most 12 um | 10.3 um | `make floorplan-top` |
| Top global route | no overflow on the 56.7 um spine | 0 tracks over on every layer, before and after repair | `make route-top` |
| Static IR drop | 3% per rail at 1.25x workload power (0.8% partition, 1.6% top at its own power) | partition 0.636% VDD, 0.535% VSS; top 0.803% VDD, 1.198% VSS at 473.4 mW; summed 1.439% and 1.733%, and 1.799% and 2.166% at 1.25 times the power | both sign-off runs; `make ir-sum`; `make ir-load` |
| Slew, capacitance, fanout | Liberty's limits | no pin over at either level; worst slew 0.298 ns (partition) and 0.293 ns (top) at SS | both sign-off runs |
| DRC, LVS, antennas | no class of error beyond a stock block's | partition: DRC, LVS, routing and the GDS's match pass; no antenna rule in the kit; top: DRC and LVS pass | both sign-off runs |
| Equivalence, gate simulation | the final netlist equals the synthesized one and the RTL | partition: pass; top: equivalence, RTL and gate simulation pass | both sign-off runs |
| MBIST on the final netlist | a planted fault found at its address | partition: clean run passes, a cell fault and a mask fault found; chip level through the APB: clean 64 of 64, the cell fault at partition 6, macro 3, address 77 and the mask fault at partition 1, macro 2, address 0 each found there only | `make mbist-sim-partition`; `make mbist-sim-top` |
| RTL coverage | 90% of lines and branches | partition 100% of 203 lines and 93 branches; top 100% of 440 lines and 180 branches | sign-off runs |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | partition 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | sign-off runs |

## Status

Both levels of this design are signed off. One `make signoff` of commit
fb26139 from a fresh clone and an empty build folder ran for 4 h 9 min and
ended with both levels at SIGNOFF PASS and every own check passing: scan
shift, MBIST and reset simulations, the chip-level memory test through the
APB, the SLVT share, reset paths, scan port checks, view pins, instance
count, summed drop, flat timing, the clock tree report, drop at the stated
load and the hand-off (run record on the repairs layout). Its final
netlists and the top's DEF equal those of this repository's build, whose
sign-off runs with `--record` wrote `runs/signoff.csv`. Later commits
change documents and the instance count's class of the slew round's two
repeaters (counted as synthesis cells in that run).

Nothing of the four repairs is open.

Closed: the specification, interface and review table, with the rows of
the four repairs; the RTL of both levels and the reference model; the
self-checking testbench with the ingress bound sweep and the contention
phase, mutants, coverage (100% of lines and branches at both levels) and
seven planted design faults; the constraints of both levels in all three
modes, with chain 85 on ``pclk``; both levels from synthesis to GDS,
abstracts and SS, TT and FF timing views from this commit's RTL, the top
through three ECO rounds; the own checks named in the table and the
verification notes.

Limits: the locked macro power of 1.2 mW per wheel macro is added by the
sign-off command to the macro Liberty's own 4.72 mW, while the
requirements count 1.2 mW per macro. Both levels meet their drop shares
with the sum, so this is noted and not pending.

Weaknesses seen in the runs and not cured:

- The partition's hold margin at FF is +6.3 ps (release 1.1: +9.0 ps).
- The partition's placed utilization is 55.7%, inside the floorplan
  check's 54% +/- 2 points but over the target, because the outline is
  frozen while the arbiter's mend added 5% to the synthesized cell area.
- The bound per ingress of 296 edges is derived in the specification;
  the runs reach 144 edges at most, so no run shows it to be tight.
- The top's hold margin at FF is +10.3 ps at sign-off and +5.9 ps in flat
  timing, where each partition is timed inside the top.
- The MBIST engine's `second` flag has no reset and is loaded at the start
  of a test; its next state in the partition's netlist stays unknown in a
  simulation whose flops start from X, so the chip-level memory test
  starts its flops from random values.
- Two mutants survive at the top; by reasoning, not proof, neither can be
  seen at a port (Verification, Mutants).
- The timing ECO rounds size repeaters on estimated wires, so a net that
  the router lays on M2 can end over the slew limit; the third round finds
  and splits such nets on the extraction after the fact.
- Neither level has spare cells, so a later change inside either needs a
  new placement; release 1.1's 342 spare cells came with its ECO, which
  this layout does not use.
- The top's DRC is drawn on 280 of the die's 1,400 windows a run; windows
  that no draw covered were not checked.
- The top's DRC draws no layout for the wheel macros inside the
  partitions' GDS, so the macros' pins meet the partition's metal only in
  the partition's own run.
- The trimmed via pads on the macros carry one row of V4 cuts where the
  grid generator laid two.
- The wheel macro has a typical view only, so its timing at SS and FF, its
  power and the drop figures that rest on it are estimates.
- The netlist simulations (scan shift, MBIST, reset) run without delays.
- The hand-off SDCs are resolved at SS; in shift and MBIST mode their
  reference register can differ from sign-off's by a few ps of arrival.
- `ID` still reads 0x0EC5_0110, release 1.1's value, although the
  arbitration and the reset timing have changed since; software cannot
  tell this design from release 1.1 by it.

## This design: four repairs, laid out anew

Release 1.1 had four faults, each mended at its cause and shown by a check
of the project's own that fails on release 1.1 and passes here (run record
on the repairs layout):

1. An ingress could be starved under contention: nine ingresses of
   partitions 2 and 4 backlogged to destination 62 left ingress 34 with 9
   grants in 4,000 cycles. The destination arbiter now keeps its pointer
   on a requesting ingress until it is granted, and offers that head alone
   once its offer has lost, which bounds every ingress at 296 edges from
   slot read to grant (Specification, Destination arbiter). Check: the
   `root_fairness` run.
2. The core reset's assertion reached the top's synchronous resets through
   clear arcs that nothing timed. Both reset synchronizers now sample their
   ports on clock edges; the Interface counts the reset's edges from that.
   Check: `make reset-paths`.
3. Scan chain 85, clocked by `pclk`, had its ports timed against `clk`, and
   the clock crossing's hold false path removed their hold checks. They are
   now timed against `pclk` in every mode. Check: `make scan-port-checks`.
4. The SLVT share was measured on the synthesized netlists only.
   `make signoff` now measures both final netlists (`make vt-final`) and
   fails above 25%.

The partition's RTL changed, so the release 1.0 partition, built from its
commit, and the release 1.1 ECO of the top no longer make the design:
`make` builds both levels from this commit's RTL, the partition at its
frozen outline and the top through its own three ECO rounds. The
scripts of release 1.1's ECO stay in the tree, outside the build and CI:
`flow/release.mk` (`make release-1.0` and `make enable-eco-top`),
`flow/top_enable_eco.tcl`, `flow/top_eco_route.tcl`,
`scripts/eco_kept_nets.tcl`, `scripts/release_match.py`,
`runs/release_1.0_views.tsv` and `tests/cases/release_match`. They run at
commit 39880a1, whose make includes them.

## Releases

Release 1.0 is the design of commit b397986, signed off at both levels by
a clean `make signoff` of that commit; its last commit is ec513c1. Release
1.1 (destination enable, an ECO of the release 1.0 top) is commit 39880a1,
signed off at both levels by a clean `make signoff` of that commit. Their
run records are in `runs/` (the clean sign-off run, the release 1.1 ECO,
the clean sign-off run of release 1.1). The design of this commit is not a
numbered release.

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
own checks on inputs that they must reject, `signoff --early` on both
levels, the four-state reset run and the reset path check on both
syntheses, and ends with a line `N passed, N failed`. `.ci/run` calls it.

## Building

| Target | Result |
| --- | --- |
| `make synth-partition` | partition netlist and SLVT share |
| `make lookup-ports` | partition cell counts at two and four lookup ports |
| `make place-partition` | floorplan, scan, power grid and placement of the partition, its picture and floorplan check |
| `make synth-top` | top netlist with the partition as a black box |
| `make finish-partition`, `make views-partition`, `make gds-partition` | routed partition at its frozen outline, its LEF and SS, TT and FF timing views, and its GDS |
| `make ir-plan` | the flow's own drop estimate of the partition's grid, with a map per rail |
| `make ir-plan-top` | the flow's own drop estimate of the top's grid on its legalized placement |
| `make place-top` | top floorplan, scan swap, power grid, global placement and scan stitching |
| `make power-sources` | the bump and landing feed points of the top's grid, copied into both sign-off configurations |
| `make cts-top`, `make route-top` | top clock trunk and trees, then its global route |
| `make detail-route-top`, `make eco-top` | top detailed route on twelve threads, then two timing ECO rounds on its extracted wires (hold, removal and slew), each routing again only if it changed a cell, the second keeping the clock nets' wires; a third round that splits each net over the slew limit at its middle and lays again only the nets beside its repeaters; and the routed top's picture |
| `make gds-top` | the top's fill, extraction and final database after the third ECO round, and its GDS with the partition's layout |
| `make views-top` | the top's abstract LEF and its SS, TT and FF timing views |
| `make flat-timing`, `make ir-sum`, `make clock-tree` | timing of both levels flat in every mode at SS and FF, the summed drop per rail, and clock insertion and skew at each level and between the levels, from the sign-off runs |
| `make view-ports` | each level's LEF and timing views held to its final netlist's pins |
| `make reset-paths` | every path end that `rst_n` and `presetn` reach, on both levels' synthesized netlists (or `RESET_PATH_NETLISTS`), timed without the cells' clear and preset arcs |
| `make scan-port-checks` | a setup and a hold check on every scan port that reaches a register, in all three modes, on both final netlists |
| `make vt-final` | the SLVT share of both levels' final netlists |
| `make scan-sim-partition`, `make scan-sim-top`, `make mbist-sim-partition` | scan shift and MBIST simulations |
| `make mbist-sim-top` | the memory test through the top's APB on both levels' final netlists, clean and with two planted faults |
| `make ir-load` | the flow's drop analysis of both final databases at 1.0 and 1.25 times the workload's power, with maps and the summed drop |
| `make instance-count`, `make synth-units-top` | placed instances of both levels by class and origin, and the top's cells by unit |
| `make handoff` | both levels' hand-off views under `build/handoff`, with a checked manifest |
| `make signoff` | both levels from synthesis to GDS and views, both sign-off runs and every own check; the partition's sign-off and simulations run beside the top's build, the top's simulations beside its sign-off; fails unless both levels reach SIGNOFF PASS and every own check passes |

Every stage writes a database under `build/` and reruns only when the
content of its inputs changes. `build/` may be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, with its pipeline and latencies
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/physical.rst`: floorplan, pins, power grid, drop budget and clock plan
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the testbench runs, planted faults, mutants and own checks
- `doc/integration.rst`: notes for the chip team
- `runs/runs.rst`: the table of runs and their records, among them the
  clean sign-off run of release 1.0
