# Pirongia-RT

Pirongia-RT is one direction of the forwarding datapath of a x16 PCIe 5.0 and
CXL 2.0 retimer in ASAP7 at a 1.125 GHz core clock. Sixteen receive lanes on
their own recovered clocks are aligned, descrambled and checked in four
hardened lane partitions (`lane_quad`), cross into the core clock through
elastic buffers, are deskewed in sixteen 32x46 register-file macros at the top
(`retimer_top`), have SKP words added or removed to match the transmit rate,
and leave re-scrambled through 12-word TX staging. The reverse direction's
576-bit lane bus passes through in two register stages.

<img src="doc/images/retimer_top_routed.png" alt="retimer_top routed" width="240"> <img src="doc/images/lane_quad_routed.png" alt="lane_quad routed" width="240">

The pictures are the routed top and the routed partition of run R08 (commits
967d903 and c2a7ec2), drawn by the flow's final stage. In the top you see the
west strip with the pass-through's second stage gathered at the three channel
mouths (green), the four partitions, the write and read strip (yellow), the
macro column and the east strip (cyan). The partition shows its four lanes in
bands.

## Targets and results

Every figure comes from the run or check named in its row; the runs table is
`runs/runs.rst`. The figures are those of release 1.0: the release sign-off
of both levels on commit 94fd0cf (run R10), which rebuilt the layouts of run
R08 unchanged from committed files, and the project's own checks on those
layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Forwarded words per microsecond, workload | >= 15,900 | 16,000 | release sign-off R10, 94fd0cf |
| Worst forwarding latency, zero skew, no SKP added | <= 18 CORECLK cycles | 16.75 | release sign-off R10, 94fd0cf |
| lane_quad cells | <= 48,000 | 12,347 synthesized, 15,492 routed | release sign-off R10 |
| retimer_top cells of its own | <= 36,000 | 28,542 synthesized | release sign-off R10 |
| Die outline, lane_quad | <= 5,090 um2 | 84.08 x 60.48 um, 5,085 um2 | release sign-off R10 |
| Die outline, retimer_top | <= 41,100 um2 | 149.80 x 274.32 um, 41,092 um2 | release sign-off R10 |
| Top strips after placement | <= 62% | 28.7%, 28.5%, 59.1% | own floorplan check |
| Scan chain length | <= 250 flops | 210 (partition), 230 (top) | own chain list |
| lane_quad sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 29 checks passed, record compared | R10, 94fd0cf |
| retimer_top sign-off | SIGNOFF PASS | SIGNOFF PASS with --release, 31 checks passed (levels, equiv, clocks, ir included), record compared | R10, 94fd0cf |
| Routing, both levels | no overflow, no DRC | 0 overflow, 0 violations | R08, rebuilt in R10 |
| Flat timing, both levels, func and shift, SS/TT/FF | setup and hold >= 0 | worst setup +7.4 ps (func SS), worst hold +5.6 ps (func FF) | own flat timing |
| lane_quad hold buffers | <= 8% of cell area | 4.22% | own hold-buffer report |
| retimer_top hold buffers | <= 10% of cell area | 4.77% | own hold-buffer report |
| CORECLK skew and insertion, partition | 100 / 600 ps | 3.1 / 123.7 ps (SS) | own clock report |
| RXCLK skew and insertion, partition | 80 / 350 ps | 7.7 / 164.0 ps (SS) | own clock report |
| CORECLK skew and insertion across the levels | 100 / 600 ps | 45.7 / 333.0 ps (SS, worst corner) | own clock report |
| RXCLK skew and insertion across the levels | 80 / 350 ps | 7.7 / 202.1 ps (SS, worst corner) | own clock report |
| SLVT share, partition and top | <= 32% | 4.5% and 4.8% | own checks |
| Static IR drop, partition share | <= 1% | 0.25% VDD, 0.27% VSS | release sign-off R10 |
| Static IR drop, top share | <= 2% | 0.69% VDD, 0.65% VSS | release sign-off R10 |
| Coverage and mutants, partition | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 93.3% and 80.0% | release sign-off R10 |
| Coverage and mutants, top | 90% lines and branches; 85% and 70% of mutants | 99.7% and 99.2%; 90.0% and 95.0% | release sign-off R10 |

## What is closed and what is open

Release 1.0 is tagged `v1.0`. Its release notes are `doc/release_notes.rst`.
RTL freeze was declared at commit b366ebf. Two RTL changes came after it,
each with a failing report or test as its reason: the clock muxes moved into
the top (ed478fe and c2a7ec2, for the flat shift timing report), and the
rate matcher tracks its fill from the third cycle of TX (75b70e0, for the
test case7_nominal_rate).

Closed:

* Specification, interface, design review table, integration notes, and the
  die outline of RTL freeze, which both levels are built inside.
* The full RTL, the reference model and the top-level testbench, which
  measures latency under its definition and asserts that no SKP word is added
  in that window, the elastic buffer unit test, the directed review cases and
  the white-box tests.
* Both levels routed to GDS with no overflow and no violation, and met in both
  modes at SS, TT and FF in the project's flat timing across the levels.
* Both levels signed off for release: `signoff run --release` ended in
  SIGNOFF PASS for the partition and then for the top on commit 94fd0cf
  (run R10), with nothing on the pending list. The record check of each run
  compared its figures with `runs/signoff.csv`, written by the runs of R09,
  and passed.
* The project's own checks on the routed levels (`make checks-quad
  checks-top`, 9 and 16 checks, all passing), each seen to fail on a bad
  input in `tests/checks`.
* The hand-off views under `handoff/`, gathered by `make handoff`. The clean
  rebuild for R10 gave every committed view and the checksums of the
  netlists and SPEF again, and sign-off's rebuilt check compares the
  committed views with the rebuilt ones. The GDS checksums are those of that
  rebuild, now written without time stamps.

Open, and let stand by the requirements:

* Mutants that sign-off's bench leaves alive. The top's draw has four
  survivors. Three of them are killed by the white-box tests in
  `tests/white_box`, which sign-off cannot run, since its bench holds twelve
  runs at most and reaches nothing inside the design: a write into a full
  deskew RAM (reached only by a fault injected at a partition's hold input),
  a clock mux's scan_mode stuck at 0 (seen only with every domain on
  SCANCLK), and the lowest rate-match fill off by one (seen only by a monitor
  of each decision). The fourth, the elastic buffer's follow_seen flag
  inverted, and the partition's six (an overflow synchronizer stage
  inverted, the descrambler taking a 2'b00 header as data, the reset-down
  register stuck, two on the write-side restart, and a reset synchronizer
  stage never reset) have no killing test. For each, the effect was traced
  by reading and by directed runs to words that are discarded before any
  port: the 12-cycle follow tail, the lock drop on a word with a bad header,
  or a start-up pulse inside the discard window. These are reasons, not
  proofs, and sign-off's own equivalence search of the survivors did not end
  within its time-out. Both levels pass the mutant bars (partition 93% and
  80%, top 90% and 95%, against 85% and 70%).
* The flat shift check leaves the D pins of scan flops out of hold, because
  scan_en holds every scan flop on SI in shift (run R08).
* The partition keeps a scan_clk pin that reaches no flop, because the locked
  limits name it as a source of SCANCLK; every flop takes SCANCLK through the
  top's clock muxes.
* The deskew macro has only a typical timing view and no power tables, so
  paths that touch it and its 2.0 mW each are estimates, as sign-off notes.
* Sign-off's LVS on this kit traces the GDS's metal and vias to the cells'
  pins and extracts no device, and it traces the partitions and macros at the
  top only to their pins.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels, the unit
tests, the partition flow through placement, equivalence of the placed
partition netlist with the RTL, the top through placement on the partition's
placement views, the floorplan and scan check of both levels, and the early
constraint checks. `make signoff` rebuilds both levels from committed files
and runs both sign-offs. The release runs are `signoff run
signoff/lane_quad.toml --release -j 4` and then the same for
`signoff/retimer_top.toml`, on that build. `make final-quad views-quad-routed` takes the partition to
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
* `doc/release_notes.rst`: what release 1.0 signs off and what it leaves open
* `runs/`: the runs table and a record of each run that decided something
