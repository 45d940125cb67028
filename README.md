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

The routed top (`make gds-top`, clean run of release 1.0): the eight
partitions in two rows, and the spine between them with the root region
shaded at its centre.

Release 1.0 is signed off at both levels. One `make signoff` from a clean
clone of commit b397986, with an empty build folder and 8 router threads,
rebuilt both levels to GDS and ended SIGNOFF PASS at both: the partition
with 28 checks passed and the top with 30, its levels check passing on the
partition's PASS. Every own script of that run passed. The run record on
the clean sign-off run gives each stage's time and each figure.

Release 1.1 (destination enable, an ECO of the release 1.0 top, commit
39880a1) is signed off at both levels in this repository's build: the
partition SIGNOFF PASS with 29 checks passed and the top with 31, and
`signoff run --release` passes at both. One clean `make signoff` of the
release commit from an empty folder repeated it (Release 1.1 below).

## Targets and results

Figures of both levels come from the clean `make signoff` run of release
1.0 (both levels SIGNOFF PASS; run record on the clean sign-off run),
unless the run column names another. Release 1.1's figures, where they
differ, are in its own section below.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 850 MHz (1.176 ns) at SS, 5% OCV, 30 ps | partition +68 ps worst setup slack, every mode; top +82.8 ps; flat across both levels +70.1 ps at SS (mbist; func +70.4 ps, on the clk to pclk bound into the APB chain, and +89.8 ps in the clk group), +313.5 ps at FF, and every shift run passes | both sign-off runs; `make flat-timing` |
| Hold at SS and FF | 8 ps uncertainty | partition +9.0 ps worst (FF); top +8.8 ps at FF, removal in shift met (+76.9 ps); flat +8.7 ps at FF (a scan-in inside the partitions), passing in every mode | both sign-off runs; `make flat-timing` |
| Clock skew and slew | port registers within 59 ps of their mean; 60 ps clock slew | partition port skew 20 ps, skew 48 ps, clock slew 39 ps, insertion 233 ps at SS; top port skew 27 ps, clock slew 49.2 ps, insertion 546 ps at SS; clocks check passes in every mode; flat, the top's feedback and grant port registers lie within 5.9 ps of their mean at SS, and the partitions' registers arrive 13.7 ps after the top's on average | both sign-off runs; `make clock-tree` |
| Throughput, `cycles_per_credit` | 4.02 at two lookup ports | 4.00 | partition sign-off, bench run `test=workload` |
| Slot read to grant at the die edge | 8 cycles | 5 cycles | bench run `test=latency` |
| Feedback record to interval in every partition | 8 cycles | 7 cycles | bench run `test=latency` |
| Partition cells | 27,000 estimate, 54,000 ceiling | 31,618 synthesized | partition sign-off |
| Top cells | 16,000 estimate, 32,000 ceiling | 23,208 synthesized | top sign-off |
| Placed instances | about 232,000 (8 x 27,000 + 16,000) | 310,044 standard cells: 34,511 per partition and 33,956 at the top; besides, 64 macros and 35,786 tap cells | `make instance-count` |
| Outline | partition at most 11,900 um2, top 137,300 um2 | partition 130.086 x 91.260 um (11,872 um2), top 557.334 x 245.700 um (136,937 um2) | both sign-off runs |
| SLVT share | at most 25% of cells | partition 12.8%, top 13.5% | `scripts/vt_share.py` in both synthesis runs |
| Partition utilization | 54% | 54.1% after placement | `make place-partition` |
| Scan chains | at most 500 flops | partition 9 chains of 408 and 409 (shift simulation on the final netlist passes); top 13 clk chains of 490 and 491 and one pclk chain of 85; the shift simulation through all 86 chains of the final netlists passes (longest 491) | `make scan-sim-partition`; `make scan-sim-top` |
| Top channels | at most 12 um | 10.3 um | `make floorplan-top` |
| Top global route | no overflow on the 56.7 um spine | 0 tracks over on every layer, before and after repair | `make route-top` |
| Static IR drop | 3% per rail at 1.25x workload power (0.8% partition, 1.6% top at its own power) | partition 0.588% VDD, 0.549% VSS; top 0.870% VDD, 1.098% VSS; summed 1.458% VDD and 1.647% VSS; at 1.25 times on the final databases, summed 1.822% VDD and 2.058% VSS (estimates, the macro having a typical view only) | both sign-off runs; `make ir-sum`; `make ir-load` |
| Slew, capacitance, fanout | Liberty's limits | partition: no pin over, worst slew 0.307 ns; top: no pin over, worst slew 0.318 ns at SS | both sign-off runs |
| DRC, LVS, antennas | no class of error beyond a stock block's | partition and top: DRC, LVS, routing and the GDS's match pass; no antenna rule in the kit | both sign-off runs |
| Equivalence, gate simulation | the final netlist equals the synthesized one and the RTL | partition and top: pass | both sign-off runs |
| MBIST on the final netlist | a planted fault found at its address | partition: clean run passes, a cell fault found in macro 5 at address 77, a mask fault in macro 2; chip level through the APB: clean run passes, a cell fault in partition 6, macro 3 found at address 77 and a mask fault in partition 1, macro 2 at address 0, nowhere else | `make mbist-sim-partition`; `make mbist-sim-top` |
| RTL coverage | 90% of lines and branches | partition and top 100% lines, 100% branches | both sign-off runs |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | partition and top pass their mutant checks | partition sign-off; `make ci` |

## Status

Both levels are signed off by the clean run (run record on the clean
sign-off run), and nothing is listed as pending. Closed: the
specification, interface and review table; the RTL of both levels at full
size and the reference model; the self-checking testbench, mutants,
coverage (100% of lines and branches at both levels) and six planted
design faults; the constraints of both levels in all three modes; both
levels from synthesis to GDS, abstracts and SS, TT and FF timing views,
with the top's clock trunk, two timing ECO rounds on its routed wires and
the partitions' layout in its GDS; both grids, planned from the wheel
macros and the bumps; both whole sign-off runs at SIGNOFF PASS; flat
timing, the summed drop and its maps at 1.25 times the workload's power,
the clock tree report, the view pin check, scan shift through all 86
chains, the memory test on the partition's netlist and at chip level, the
four-state reset run, and the hand-off folder with its manifest.

RTL freeze: the RTL of release 1.0 is frozen at commit 3a14b22, and both
outlines with it (`die_area_um2` in the limits). Release 1.1 changes the
top's RTL by a change request (destination enable, below), made as an ECO
of the release 1.0 top; the partition's RTL, netlist and layout do not
change.

Limits: the locked macro power of 1.2 mW per wheel macro is added by the
sign-off command to the macro Liberty's own 4.72 mW, while the
requirements count 1.2 mW per macro. Both levels meet their drop shares
with the sum, so this is noted and not pending.

Weaknesses seen in the runs and not cured:

- Release 1.0's worst slew pin stands 2 ps under the limit (0.318 ns at SS
  on `g_root[11].u_root.u_age_gate.u_icg/SE`), set by its wire, and its
  hold at FF has 8.8 ps of slack. The clean run repeated both exactly.
  Release 1.1 splits that net; its worst slew is 0.3049 ns at FF, on a
  core reset net to the root gates.
- Rerouting only the changed nets after an ECO stopped with DRT-1231, so
  each ECO round lays every signal net again. The cause is known (run
  record on the release 1.1 ECO, The cause of DRT-1231): release 1.0's
  route meets some SDFHx1 scan pins on their M2 bar, up to 1 um from the
  pin's access point, and while a net keeps its wires the router stops
  when one of its windows holds such a touch but no access point.
  `scripts/eco_kept_nets.tcl` lists the nets that would stop or block the
  route; with those and every net within 1 um of an added cell (8,370
  nets), a scratch route of release 1.1's placement ended with 0
  violations and the same timing as the release's. The route stage does
  not use the list yet. Its retry adds the stopped pin's instance's clock
  net too, which has no guides, so that retry fails at once; with every
  signal net routed again it is not reached.
- While the ECO route runs, the clock nets that keep their wires lose
  their non-default rule, and the router writes their wires back without
  it: in release 1.1 the 15 kept nets with a rule, the clock trunk among
  them, are drawn at the layer's default width (`TAPER` in the DEF) on
  release 1.0's own points. The trunk's extracted capacitance rose by up
  to 49% (`clk_trunk_4` 19.3 to 28.8 fF, mostly its coupling to itself)
  and the mean clock arrival at SS by 24.6 ps, which takes the port budget
  path `scan_in[85]` into the APB chain from +82.8 to +57.1 ps. Sign-off
  passes, and its routing check does not hold a net to its rule's width.
- Release 1.1's top has +5.9 ps of hold at FF (a new flop's scan input)
  against release 1.0's +8.8 ps.
- The spare cells are at the top only; the partition has none, so a change
  inside it cannot be made in metal alone.
- The top's DRC is drawn on 280 of the die's 1,400 windows a run. On this
  layout the whole runs' draws and three more (`--seed 3`, `4` and `5`)
  passed; windows that no draw covered were not checked.
- The top's DRC draws no layout for the wheel macros inside the
  partitions' GDS, so the macros' pins meet the partition's metal only in
  the partition's own run.
- The trimmed via pads on the macros carry one row of V4 cuts where the
  grid generator laid two (the partition's drop moved by 0.001 point).
- The wheel macro has a typical view only, so its timing at SS and FF, its
  power and the drop figures that rest on it are estimates.
- The netlist simulations (scan shift, MBIST, reset) run without delays.
- The hand-off SDCs are resolved at SS; in shift and MBIST mode their
  reference register can differ from sign-off's by up to 4.5 ps of
  arrival.

## Release 1.0

Release 1.0 is the design of commit b397986, signed off by the clean run of
`make signoff` from a fresh clone of that commit (both levels SIGNOFF PASS,
every own script passing; run record on the clean sign-off run). Later
commits of the release add checks, the hand-off target and documents, and
change no input of a flow stage. The release's last commit is ec513c1,
and `make release-1.0` rebuilds both of its levels from that commit's files.
`signoff run --release` passes at both levels with nothing open, on the
clean run's build in this repository: the partition SIGNOFF PASS with 29
checks passed and the top with 31, the lock check among them. Whole runs
with `--record` on the same build also passed (28 and 30) and left
`runs/signoff.csv` unchanged, since every figure repeated.

A second clean `make signoff` of ec513c1, from a fresh clone on another
machine with the locked limits beside it, repeated release 1.0 in 267
minutes: both levels SIGNOFF PASS (29 and 31 passed, the lock check among
them), every own check passing, and every hand-off view's checksum equal
to the clean run's record but for the GDS and SPEF, whose time stamps
differ.

To rebuild release 1.0, check out ec513c1 and run `make signoff`, or run
`make release-1.0` here, which builds both levels from that commit's files
in `build/release_1.0` and holds their netlists, DEFs and the partition's
views to the release record's checksums.

`make handoff` gathers the hand-off under `build/handoff/ecs_partition` and
`build/handoff/ecs_top`: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF,
DEF, database and one SDC per mode for each level, with a manifest of
kinds, corners, sizes, checksums and make targets. The integration notes
give what the chip team needs to place `ecs_top`. Open: nothing is
pending; the weaknesses above stand.

## Release 1.1

Release 1.1 adds the destination enables (`DEST_ENABLE_LO` at 0x030 and
`DEST_ENABLE_HI` at 0x034, `ID` 0x0EC5_0110), so that the switch can stop
credits to an egress port whose link is down and start them again without
a reset. It is made as an ECO of the release 1.0 top's routed database,
rebuilt from commit ec513c1 and shown equal to release 1.0 by its netlist
and DEF checksums; the partition is the release 1.0 partition as it is.
The run record on the release 1.1 ECO gives the trials, the four ECO runs,
the causes and the fixes.

The flow of release 1.1 is that of commit 39880a1 (the same as 9662563: 97abba5 and the fix of `make signoff` below). Its sign-off runs
were made in this repository's build (the ECO's fourth run):

- The partition's whole run with `--record`: SIGNOFF PASS, 29 checks
  passed, its frozen check (everything, netlist and base layers included)
  passing against the release's DEF. `signoff run --release`: SIGNOFF
  PASS, 30 passed, the lock check among them.
- The top's whole run with `--record`: SIGNOFF PASS, 31 passed, its frozen
  check (ports, pins, pin order, outline and placement against the release
  1.0 top database) among them. `signoff run --release`: SIGNOFF PASS,
  32 passed, the lock check among them.
- Own checks on that build, all PASS: scan shift through all 86 chains
  (longest 500), MBIST on the partition's netlist and through the top's
  APB, the four-state reset run, flat timing in func, shift and MBIST at SS
  and FF, the clock tree report, the summed drop and the drop at 1.25
  times the power, the view pin check, the instance count and the hand-off
  folder with its checked manifest.

| Item | Release 1.0 | Release 1.1 |
| --- | --- | --- |
| Top cells, synthesized | 23,208 | 23,326 |
| Top standard cells, placed | 33,956 | 34,950 |
| Cells added, removed, resized, moved (frozen check) | - | 994, 0, 0, 0 |
| Nets routed again | - | 36,293 signal nets (every one; 790 changed by the ECO) |
| Top worst setup at SS, hold at FF (sign-off) | +82.8 ps, +8.8 ps | +57.1 ps, +5.9 ps |
| Flat timing, worst of all modes | setup +70.1 ps at SS (mbist), +313.5 ps at FF; hold +25.4 ps at SS (func), +8.7 ps at FF | setup +48.3 ps at SS (mbist; func +48.8 ps), +296.4 ps at FF; hold +21.1 ps at SS, +5.9 ps at FF |
| Worst slew | 0.318 ns | 0.3049 ns (FF; 0.3028 ns at SS) |
| Clock slew at TT | 49.2 ps | 52.0 ps |
| Top drop, VDD and VSS | 0.870%, 1.098% | 0.871%, 1.098% |
| Summed drop, VDD and VSS | 1.458%, 1.647% | 1.458%, 1.646% |
| Summed drop at 1.25 times the power | 1.822%, 2.058% | 1.823%, 2.058% |
| Top power | 465.5 mW | 465.6 mW |
| Longest scan chain | 491 | 500 |

The worst setup at SS is the same path in both releases, `scan_in[85]`
into the APB chain under the flow's one-period bound. Its input delay
counts from the registers' mean clock arrival, which rose from 546.4 to
571.0 ps at SS because the clock trunk, redrawn at the default width by
the ECO's route, has more capacitance (Weaknesses above); the data path is unchanged at 18.8 ps. The
worst hold at FF is the shift path into the new flop
`u_regs.dest_enable[20]`.

Only the changed nets were to be routed again, but routing them alone
stopped with DRT-1231 at scan enable pins of root arbiter flops whose
nets the ECO had not touched and which kept their wires (a new pin on
each of five tries), so every signal net was routed again while the clock nets
that the ECO left alone kept theirs. The cause, found later, and a
scratch route of 8,370 nets that ended clean are in the run record on the
release 1.1 ECO (The cause of DRT-1231); the released database is the
route of every signal net. Laying them again moved the nets
nearest the slew limit by 2 to 2.5%, so the ECO splits every start net
over 0.29 ns on the release's extraction and pads the one start scan
input under 10 ps of hold. The ECO adds 342 spare cells in 18 groups
along the spine, inputs tied, for a later metal-only change; the
partition has none.

<img src="runs/pictures/top_route_1_1.png" width="640" alt="Routed ecs_top of release 1.1">

The routed top of release 1.1 (`make build/ecs_top/eco_route.png`, the
ECO's fourth run).

Release 1.1 is commit 39880a1. One clean `make signoff` of it, from a
fresh clone with an empty build folder and an empty home folder, ran
without a stop in 5 h 11 min: it rebuilt release 1.0 from commit ec513c1
and held it to its record, ran the ECO, its route and views, and both
sign-off runs, and ended with both levels SIGNOFF PASS (30 and 32 passed,
lock included) and every own check passing, every figure and the top's
netlist, DEF, views and scan chains equal to this repository's build
(run record on the clean sign-off run of release 1.1, with each stage's
time). An earlier clean run of commit 97abba5 needed a second pass,
because `make signoff` did not yet build the top's synthesis; commit
9662563 fixed that.

Open for release 1.1: routing the changed nets alone in the route stage
(the cause of DRT-1231 is found and a scratch route of 8,370 nets ended
clean, but the stage does not use it); the clock trunk and the other kept
nets with a rule drawn at the default width by the ECO's route; the top's
hold margin of +5.9 ps at FF (Weaknesses).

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
| `make detail-route-top`, `make eco-top` | top detailed route on twelve threads, then two timing ECO rounds on its extracted wires (hold, removal and slew), each routing again only if it changed a cell; the second keeps the clock nets' wires; and the routed top's picture |
| `make gds-top` | the top's fill, extraction and final database after the second ECO round, and its GDS with the partition's layout |
| `make views-top` | the top's abstract LEF and its SS, TT and FF timing views |
| `make flat-timing`, `make ir-sum`, `make clock-tree` | timing of both levels flat in every mode at SS and FF, the summed drop per rail, and clock insertion and skew at each level and between the levels, from the sign-off runs |
| `make view-ports` | each level's LEF and timing views held to its final netlist's pins |
| `make reset-paths` | every path end that `rst_n` and `presetn` reach, on both levels' synthesized netlists (or `RESET_PATH_NETLISTS`), timed without the cells' clear and preset arcs |
| `make scan-port-checks` | a setup and a hold check on every scan port that reaches a register, in each mode, on both final netlists |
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
