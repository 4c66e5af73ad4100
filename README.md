# Pirongia-RT

Pirongia-RT is one direction of the forwarding datapath of a x16 PCIe 5.0 and
CXL 2.0 retimer in ASAP7 at a 1.125 GHz core clock. Sixteen receive lanes on
their own recovered clocks are aligned, descrambled and checked in four
hardened lane partitions (`lane_quad`), cross into the core clock through
elastic buffers, are deskewed in sixteen 32x46 register-file macros at the top
(`retimer_top`), have SKP words added or removed to match the transmit rate,
and leave re-scrambled through 12-word TX staging. The reverse direction's
576-bit lane bus passes through in two register stages.

<img src="doc/images/retimer_top_placed.png" alt="retimer_top placed" width="240">

The picture is the top placed on the partition's placement views (run R03),
drawn by `flow/retimer_top/picture.tcl`: the west strip (green), the four
partitions, the write and read strip (yellow), the macro column and the east
strip (cyan).

## Targets and results

The bench, mutant and coverage figures come from commit 7853e1e, whose CI run on a clean clone passed in 38 minutes; the others come from the run named in their row, and the runs
table is `runs/runs.rst`.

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
| retimer_top sign-off | SIGNOFF PASS | not run: the top is not routed | |
| lane_quad hold buffers | <= 8% of cell area | 2.09% | R04 |
| CORECLK skew and insertion, partition | 100 / 600 ps | 28 / 162 ps | R04 |
| RXCLK skew and insertion, partition | 80 / 350 ps | 43 / 220 ps | R04 |
| SLVT share, partition | <= 32% | 3.8% | R04 |
| Mutants caught, top draw | 26 of 30 | 27 of 30 | bench |
| Coverage, top | 90% lines and branches | 99.7% and 99.2% | bench |

## What is closed and what is open

Closed:

* The specification, the interface description, the design review table and
  the integration notes (`doc/`).
* The full-size RTL of both levels, the reference model and the top-level
  testbench, which passes all 11 runs with both figures, the elastic buffer
  unit test at depths 12, 16 and 24, and a directed test for each case of the
  second review (`tests/review_cases`).
* Both levels placed at full size within 5% of the period at SS with scan
  flops, clock gates, 5% derates and 3% uncertainty, with `EB_DEPTH` 24 chosen
  from the first synthesis.
* The partition routed to GDS with its routed abstract and timing views, and
  every sign-off check of the partition passed (R05).

Open:

* The top is placed, not routed. Its clock tree, routing, GDS, full sign-off
  run and the flat timing across the hierarchy are open, and `signoff/pending`
  lists each of its checks.
* Three mutants of the top survive: the lowest-fill register of the SKP
  decision, which no port shows, a write into a full deskew RAM, which the hold
  level makes unreachable, and the reset value of `link_active`, which the
  specification leaves open. The draw still passes (27 of 30).
* At 0 ppm the workload adds one SKP word shortly after alignment, because the
  sixteen lanes' crossing phases bunch the read issue and the lowest fill
  reaches 1. The printed worst latency (17.49 cycles) includes that word, so it
  bounds the latency with no SKP added from above. With the 1-in-65 gaps the
  gaps run measures 19.7 cycles, with SKP words added, which is not a target.
* The project's flat timing and clock report across the hierarchy wait for the
  routed top. On the partition alone the clock report stops on 75 port and
  clock nets that carry no parasitics in its SPEF.
* RTL freeze is not declared.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench and mutant checks of both levels, the unit
tests, the partition flow through placement, equivalence of the placed
partition netlist with the RTL, the top through placement on the partition's
placement views, the floorplan and scan check of both levels, and the early
constraint checks. `make final-quad views-quad-routed` takes the partition to
GDS and its routed views, and `make place-top QUAD_ROUTED=1` places the top on
them. Results go to `build/`.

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
