Runs
====

Each row is a run of the project's flow that decided something. Slack is
worst setup slack at SS (0.63 V, 100 C) with 5% derates and 30 ps
uncertainty, in ps; clocks are ideal before the clock tree. A dash means
the stage had not been reached, so the figure was not measured.

===========================  ===============  ======  =====  =======  ========  =====  =========
Run                          Stage reached    WNS     TNS    Hold     Overflow  DRC    Cell area
===========================  ===============  ======  =====  =======  ========  =====  =========
partition, 4 lookup ports    synthesis        -       -      -        -         -      3,744
partition, 2 lookup ports    synthesis        -       -      -        -         -      3,584
partition, first placement   detailed place   +126    0      -        -         -      -
partition, 2 lookup ports    detailed place   +75     0      -        -         -      3,634
partition, routed            detailed route   +65     0      +7.6     0         0      -
top, partitions as boxes     global place     +148    0      -        -         -      3,490
top, clock trunk             clock tree       +22     0      +10      -         -      -
top, routed globally         global route     +5.6    0      +10      0         -      -
partition, new grid          sign-off         +68     0      +9.0     0         0      -
top, scan stitched           clock tree       +14.1   0      +9.8     -         -      -
top, scan stitched           global route     -       -      -        143,623   -      -
top, groups kept             global route     +23.4   0      +10.0    0         -      -
top, routed                  sign-off         +73     0      -22.2    0         fail   5,077
partition, rebuilt           sign-off         +68     0      +9.0     0         0      -
top, second pass             clock tree       +20.5   0      +9.9     -         -      -
top, second pass             global route     -0.3    -0.3   +15.0    0         -      -
top, second pass             routed ECO       +83.7   0      +11.2    0         -      -
top, second pass             sign-off         +83.6   0      +11.2    0         fail   5,335
top, third pass              clock tree       +22.9   0      +9.9     -         -      -
top, third pass              global route     -0.2    -0.2   +17.5    0         -      -
top, third pass              first ECO        +83.4   0      -5.7     0         -      -
top, third pass              sign-off (first  +83.2   0      -5.7     0         fail   -
                             ECO)
top, third pass              second ECO       +82.0   0      +8.8     0         -      -
top, third pass              sign-off         +82.8   0      +8.8     0         open   5,415
partition, via pads trimmed  sign-off         +68     0      +9.0     0         0      -
top, hand-off pass           sign-off         +82.8   0      +8.8     0         0      5,415
partition, clean run         sign-off         +68     0      +9.0     0         0      -
top, clean run               sign-off         +82.8   0      +8.8     0         0      5,415
release 1.0 rebuilt          views            -       -      -        -         -      -
top, enable ECO second run   sign-off         passed  0      passed   0         0      -
partition, release 1.1       sign-off         +68     0      +9.0     0         0      -
top, enable ECO third run    sign-off         +56.2   0      +2.0     0         0      5,543
top, enable ECO fourth run   sign-off         +57.1   0      +5.9     0         0      5,547
partition, release 1.1       release run      +68     0      +9.0     0         0      -
top, release 1.1             release run      +57.1   0      +5.9     0         0      5,547
top, release 1.1 clean       sign-off         +57.1   0      +5.9     0         0      5,547
partition, hold pick mux     sign-off         +43.6   0      +7.4     0         0      3,933
partition, kept arbiter      sign-off         +45.3   0      +6.3     0         0      3,815
partition, macro clock feed  sign-off         +45.1   0      +6.3     0         0      3,815
top, repairs                 global route     -       -      -        1         -      -
top, repairs                 global route     +37.9   0      +12.8    0         -      -
top, repairs                 first ECO        +88.1   0      -11.0    0         -      -
top, repairs                 second ECO       +94.3   0      +10.0    0         -      -
top, repairs                 sign-off         +91.4   0      +10.0    0         0      -
top, repairs                 slew ECO         +90.1   0      +10.3    0         0      -
top, repairs (slew ECO)      sign-off         +91.5   0      +10.3    0         0      5,548
partition, bench start-up    sign-off         +45.1   0      +6.3     0         0      3,815
top, bench start-up          sign-off         +91.5   0      +10.3    0         0      5,548
===========================  ===============  ======  =====  =======  ========  =====  =========

Cell area is the synthesized cell area without macros; on the top's
sign-off rows it is the routed layout's cell area as sign-off reports it.
Hold is the worst hold slack at FF. The second pass's global-route setup
miss of 0.3 ps is on scan_in[85] into the APB clock's chain, under the
flow's clk to pclk bound; sign-off passes it. The third pass's 0.2 ps at
global route is on one endpoint, on estimates. On the third pass's
sign-off rows, DRC 'fail' is the first ECO's database (M4.W.3 with hold
and slew misses) and 'open' is M4.W.3 alone, under its 'tool:' row.
On the repairs rows, the partition's first sign-off failed on its record
alone (the figures moved from release 1.1's), the second on gate
simulation, equivalence, RTL, power, drop and slew (a wheel macro clocked
from a gated tree, and ten pins over the slew limit), and the third passed
at SIGNOFF PASS. The top's first global route of the repairs had one track
over in one gcell after ten rip-up rounds, the second none after forty.
The top's sign-off row of the repairs failed on slew at two pins and on
its crossings entries, with 28 checks passed (run record on the repairs
layout). The slew ECO's row is the round's own extraction. The top's
sign-off of the slew ECO failed on gate simulation alone (29 passed), from
the bench's start-up; the bench start-up rows are both levels' whole runs
with the mended bench, both SIGNOFF PASS (28 and 30 passed), whose figures
are in ``runs/signoff.csv``.

Records
-------

* First synthesis and the number of lookup ports: cell counts at both legal
  values and the choice of two.
* Partition placement at 850 MHz: the placed partition and its worst paths.
* Top floorplan, placement and clock trunk: die, spine, global placement
  and the balanced trunk of the top.
* Partition clock tree and routing: the routed partition at SS and FF.
* Partition grid and landings: the first pass's drop, its cause, and the
  landing plans that were estimated.
* Top global route after scan: the overflow that the top's scan brought,
  its cause and cure.
* Top first pass: route, GDS and sign-off: the top's detailed route,
  GDS, first whole sign-off run, flat timing and summed drop.
* Top grid: the first pass's drop, its cause in the partitions' whole pin
  straps and the thin upper grid, and the estimated candidates.
* Top second pass: grid, clock trunk, ECO and sign-off: the changes
  against the first pass, the stages, the second whole sign-off run, the
  summed drop and the failing flat path.
* Top third pass: the grid's mends, the partition views' input slew
  limit, the second ECO round, both whole sign-off runs of the pass, the
  reading of M4.W.3 in the wheel macros and the own checks.
* Hand-off pass: the partition's via pads on the wheel macros trimmed,
  which cleared the top's DRC, both levels' whole sign-off runs after it,
  the top's views, the views' pin check and the clock tree report.
* Clean sign-off run of release 1.0: one ``make signoff`` from a fresh
  clone with the corrected limits, both levels at SIGNOFF PASS, each
  stage's time, the own scripts and the figures against the hand-off pass.
* Release 1.1 ECO: release 1.0 rebuilt from its commit and held to its
  record, the enable ECO's trials and its four runs on the release top,
  the route of the changed nets alone stopping with DRT-1231 and its
  cause, three scratch routes of the changed nets and the nets that
  ``scripts/eco_kept_nets.tcl`` lists (the last, 8,370 nets, clean), the
  sign-off of both levels (third run: slew on 4 pins and clock slew on one
  pin missed; fourth run: SIGNOFF PASS at both levels) and why the top's
  setup moved from release 1.0.
* Four repairs, laid out anew at both levels: the starved ingress and its
  test on release 1.1's RTL, the reset path check, the scan port check,
  the three forms of the arbiter's mend and the partition's layouts (the
  first over the utilization band, the second with a macro clocked from a
  gated tree and ten pins over the slew limit), the top's global route
  with one track over and its cure, the reset pads, both levels'
  sign-off, the top's slew ECO round, the bench's start-up mend, the
  scan port check's gap in shift (clock gate arcs) and the chip-level
  memory test's unknown flag.
* Clean sign-off run of release 1.1: one uninterrupted ``make signoff``
  of the release commit 39880a1 from a fresh clone and an empty folder
  (5 h 11 min), both levels SIGNOFF PASS and every own check passing, with
  each stage's time; and the earlier run of 97abba5, which stopped at the
  top's sign-off (no synthesized top netlist) and passed at 9662563 in a
  second pass.
