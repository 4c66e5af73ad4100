# Pirongia-RT

Pirongia-RT is one direction of the forwarding datapath of a x16 PCIe 5.0 and
CXL 2.0 retimer in ASAP7 at a 1.125 GHz core clock. Sixteen receive lanes on
their own recovered clocks are aligned, descrambled and checked in four
hardened lane partitions (`lane_quad`), cross into the core clock through
elastic buffers, are deskewed in sixteen 32x46 register-file macros at the top
(`retimer_top`), have SKP words added or removed to match the transmit rate,
and leave re-scrambled through 12-word TX staging. The reverse direction's
576-bit lane bus passes through in two register stages.

<img src="doc/images/retimer_top_routed.png" alt="retimer_top routed" width="240">

The picture is the routed top (run R06, commit b5a0e40), drawn by
`flow/retimer_top/picture.tcl`: the west strip with the pass-through's second
stage (green), the four partitions, the write and read strip (yellow), the
macro column and the east strip (cyan).

## Targets and results

The bench figures come from commit 7853e1e and the mutant and coverage
figures from the bench of commit ea43dd3; the others come from the run named
in their row, and the runs table is `runs/runs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Forwarded words per microsecond, workload | >= 15,900 | 15,996 | bench, workload |
| Worst forwarding latency, zero skew, no SKP added | <= 18 CORECLK cycles | 17.49 | bench, workload |
| lane_quad cells | <= 48,000 | 12,335 synthesized, 14,716 routed | R01, partition sign-off |
| retimer_top cells of its own | <= 36,000 | 28,499 synthesized | R01 |
| Placed setup at SS, CORECLK, lane_quad | WNS >= -45 ps | +98.2 ps | R02 |
| Placed setup at SS, CORECLK, retimer_top | WNS >= -45 ps | +47.5 ps | R03 |
| Top strips after placement | <= 52% | 47%, 49%, 49% | R03 |
| Scan chain length | <= 250 flops | 210 (partition), 229 (top) | R02, R03 |
| lane_quad sign-off | SIGNOFF PASS | 26 of 26 checks passed in one run, the record written (R05); the rerun that compares the record passed 26 and lost the rtl check to an out-of-memory kill | R05 |
| retimer_top sign-off | SIGNOFF PASS | not passed: one whole run, 16 checks passed, open items below | R07 |
| retimer_top routed | no overflow, no DRC | 0 overflow, 0 violations | R06 |
| retimer_top setup and hold at SS and FF, both modes | >= 0 | setup +30.0 ps, hold +6.1 ps (FF) | R06, b5a0e40 |
| lane_quad hold buffers | <= 8% of cell area | 5.9% | partition at b5a0e40 |
| retimer_top hold buffers | <= 10% of cell area | 4.5% | R06, b5a0e40 |
| CORECLK skew and insertion, partition | 100 / 600 ps | 28 / 162 ps | R04 |
| RXCLK skew and insertion, partition | 80 / 350 ps | 43 / 220 ps | R04 |
| CORECLK skew and insertion across the levels, SS | 100 / 600 ps | 96.7 / 420.1 ps | own clock report on 52aa3b6 |
| SLVT share, partition and top | <= 32% | 3.6% and 5.2% | own checks on 52aa3b6 |
| Static IR drop, top share | <= 2% | 2.71% VDD, 2.81% VSS | R07 |
| Mutants caught, top draw | 26 of 30 | 29 of 30 | bench |
| Coverage, top | 90% lines and branches | 99.7% and 99.6% | bench |

## What is closed and what is open

RTL freeze is declared at commit b366ebf. Its one change after the previous
RTL (5a1127e) was called for by the top's sign-off run R07. A later RTL change
needs a reason from a report, a review or a failing test.

Closed:

* The specification, the interface description, the design review table, the
  integration notes, and the die outline derived from the starting
  utilizations (`doc/`).
* The full-size RTL of both levels, the reference model and the top-level
  testbench with 12 runs and both figures, mutants and coverage in CI, the
  elastic buffer unit test and a directed test for each case of the second
  review.
* Both levels routed to GDS: the partition with no overflow and no violation
  and its views written one corner a session, the top with the four
  partitions and 16 macros, no overflow, no violation, and timing met at SS
  and FF in both modes after its ECO stage. `make handoff` gathers GDS, LEF,
  Liberty per corner, netlist, SPEF and SDC of both modes for each level.
* A whole sign-off run of each level: the partition passed all 26 checks but
  its record (R05, and its run on fd65c2f), the top passed 16 checks (R07).
* The project's own checks (`make checks-quad checks-top`), each seen to fail
  on a bad input in `tests/checks`.

Open:

* The top is not signed off. `signoff/pending` lists its misses with their
  figures: static drop 2.71% against 2%, clock pin slew at TT up to 115 ps
  against 60 ps on 454 flops, the equivalence miss of R07 (fixed in the RTL,
  not yet run again), and the record and levels checks.
* The partition's record must be written again with `--record`, because its
  figures moved with the receive budget change, and a whole run must then pass.
* The project's flat timing in shift mode misses hold by up to 160 ps from the
  top's chain ports into the partitions' first core flops. The partition's
  timing view carries no shift arcs, so neither the top's repair nor sign-off
  sees these paths. A longer hold on the partition's chain inputs was tried and
  taken back (it failed the partition's own shift hold at FF).
* The own floorplan check fails the routed partition at 66.7% against the
  placement limit of 64% (the figures at placement pass).
* One top mutant and four of the partition's control mutants survive; the
  reasons found are in run R07's record and include an
  unreachable full-RAM write and restart logic with no effect at the ports.
* At 0 ppm the workload adds one SKP word shortly after alignment, because the
  sixteen lanes' crossing phases bunch the read issue and the lowest fill
  reaches 1. The printed worst latency (17.49 cycles) includes that word.
* The west strip is 8 um wide, not the planned 3 um, so that the pass-through
  bus can turn out of the channels (R06).

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels, the unit
tests, the partition flow through placement, equivalence of the placed
partition netlist with the RTL, the top through placement on the partition's
placement views, the floorplan and scan check of both levels, and the early
constraint checks. `make final-quad views-quad-routed` takes the partition to
GDS and its routed views, `make final-top views-top QUAD_ROUTED=1` takes the
top on them to GDS and its own views, `make handoff QUAD_ROUTED=1` gathers the
hand-off views, and `make checks-quad checks-top` runs the project's own
checks on the routed levels. Results go to `build/`.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions, OpenROAD, OpenSTA, KLayout and Verilator, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

* `doc/specification.rst`: the design, its floorplan, clocking and derived sizes
* `doc/interface.rst`: ports, registers, packets and the outcome where requests meet
* `doc/design_review.rst`: the review findings and the test or run that covers each
* `doc/integration.rst`: notes for chip integration
* `runs/`: the runs table and a record of each run that decided something
