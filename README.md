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
967d903 and c2a7ec2), drawn by the flow's final stage; the R11 layouts keep
the same floorplan. In the top you see the
west strip with the pass-through's second stage gathered at the three channel
mouths (green), the four partitions, the write and read strip (yellow), the
macro column and the east strip (cyan). The partition shows its four lanes in
bands.

## Targets and results

The figures of release 1.0 are those of its release sign-off of both levels
on commit 94fd0cf (run R10); the tag `v1.0` is on 73ad218, which adds only
notes to it. Release 1.1 is not cut. Its layouts were rebuilt from committed
files at c614f0a and their hand-off views committed at ebcaf01 (run R11).
On ebcaf01 the partition ended in SIGNOFF PASS with `--release`; the top was
not signed off on its new layout. Cells are counted as the specification
defines them (section Cell counts), each level's own standard cells with
taps, end caps, fill and decap cells, macros and partitions left out.

| Target | Limit | Release 1.0 (R10, 94fd0cf) | R11 layouts (c614f0a) |
|---|---|---|---|
| Forwarded words per microsecond, workload | >= 15,900 | 16,000 | 16,000 (partition release run, ebcaf01) |
| Worst forwarding latency, zero skew, no SKP added | <= 18 CORECLK cycles | 16.75 | 16.75 (partition release run, ebcaf01) |
| lane_quad cells | <= 48,000 | 12,347 synthesized, 15,492 routed | 12,341 synthesized, 14,947 routed |
| retimer_top cells of its own | <= 36,000 | 28,542 synthesized, 46,429 routed | 46,398 routed |
| Die outline, lane_quad and retimer_top | <= 5,090 and 41,100 um2 | 5,085 and 41,092 um2 | unchanged |
| lane_quad sign-off | SIGNOFF PASS | PASS with --release, 29 checks | PASS with --release on ebcaf01, 29 checks, record 17 of 17 |
| retimer_top sign-off | SIGNOFF PASS | PASS with --release, 31 checks | not run on the R11 layout |
| lane_quad setup and hold slack | >= 0 | +25.0, +4.9 ps | +108.8, +7.6 ps |
| Flat timing, both levels, both modes, SS/TT/FF | >= 0 | +7.4 ps setup, +5.6 ps hold | +20.6 ps setup (func SS), +10.1 ps hold (FF) |
| lane_quad hold buffers | <= 8% of cell area | 4.22% (1,531) | 3.19% (1,088) |
| retimer_top hold buffers | <= 10% of cell area | 4.77% (5,500) | 4.73% (5,561) |
| CORECLK skew and insertion across the levels | 100 / 600 ps | 45.7 / 333.0 ps | 59.2 / 373.5 ps (SS) |
| RXCLK skew and insertion across the levels | 80 / 350 ps | 7.7 / 202.1 ps | 10.2 / 198.3 ps (SS) |
| Scan chain length | <= 250 flops | 210 and 230 | 210 and 230 |
| Static IR drop, partition and top | <= 1% and 2% | 0.25/0.27% and 0.69/0.65% | partition passed; top not run |
| Mutants, partition and top (all, control) | 85% and 70% | 93.3/80.0% and 90.0/95.0% | unchanged scores (R11) |
| CI from an empty build folder | 20 min aim | about 46 min | 16 min 20 s (R12) |

## What is closed and what is open

RTL freeze was declared at commit b366ebf. Three RTL changes came after it,
each with a failing report, test or review as its reason: the clock muxes
moved into the top (ed478fe and c2a7ec2), the rate matcher tracks its fill
from the third cycle of TX (75b70e0), and the partition's `scan_clk` pin,
which reached no flop, was removed on review of the release 1.0 hand-off
(956811e).

Closed:

* Specification, interface, design review table, integration notes, and the
  die outline of RTL freeze, which both levels are built inside.
* The full RTL, the reference model and the top-level testbench, the elastic
  buffer unit test, the directed review cases, the white-box tests and the
  lane restart test.
* Release 1.0 (94fd0cf): both levels SIGNOFF PASS with `--release` (R10).
* Both levels rebuilt at R11 to GDS with no overflow and no violation, and met
  in both modes at SS, TT and FF in the project's flat timing. The project's
  own checks pass 9 of 9 and 16 of 16 on them, each check seen to fail on a
  bad input in `tests/checks`.
* The partition's release sign-off of its R11 layout on ebcaf01: SIGNOFF PASS
  with `--release`, record 17 of 17.
* The scan flops' D pins are out of shift hold between registers, with an
  assertion in the scan shift simulation that SE is 1 on every scan flop at
  every shift edge. Hold repair pads only the ends that miss its margin.
* CI runs its parts side by side in 16 min 20 s (R12).

Open:

* The top is not signed off on its R11 layout, so release 1.1 is not cut,
  and `make signoff` was not run from a clean checkout. The top's record in
  `runs/signoff.csv` is still R10's.
* The hand-off SDC still sources sign-off's budget procedure by its path on
  this machine, and the hand-off still lists three SPEF files of each level,
  one extraction under three corner names, because the kit has one set of
  extraction rules.
* The pass-through ports keep their shift hold check, which sign-off asks of
  every clocked port, and the top's routed repair margin of 14 ps padded the
  scan chains, so the top's hold buffers did not fall (5,561 against 5,500).
* Mutants that sign-off's bench leaves alive. The partition's equivalence
  search proved none equal and proved 96 and 101 different, which
  `tests/lane_restart` now kills; 12, 21, 92 and 93 stay undecided. The
  top's search cannot run on this machine (43.5 GB, killed), and its
  survivors 7, 8 and 18 are killed only by `tests/white_box`, 107 by no test.
* The lane restart test found that with `link_active` held high the watchdog
  marks a lane down again between its restart and its first write, and that
  the specification does not say whether CORECLK may stop during a lane
  reset.
* In CI the top's sign-off tools run under an 8 GB limit, so its survivor
  proof stops early there (R12).
* The deskew macro has only a typical timing view and no power tables, and
  sign-off's LVS on this kit extracts no device.

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels, the unit
tests, the partition flow through placement, equivalence of the placed
partition netlist with the RTL, the top through placement on the partition's
placement views, the floorplan and scan check of both levels, and the early
constraint checks. Its parts run in three lanes, each with its log in `build/ci`. `make
signoff` rebuilds both levels from committed files, runs the project's
checks, gathers the hand-off views and signs both levels off with
`--release`. `make final-quad views-quad-routed` takes the partition to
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
* `doc/release_notes.rst`: what release 1.0 signs off, what it leaves open, and the state of 1.1
* `runs/`: the runs table and a record of each run that decided something
