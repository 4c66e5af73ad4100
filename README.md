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
967d903 and c2a7ec2), drawn by the flow's final stage; the layouts of release
1.1 (R11 and R13) keep the same floorplan. In the top you see the
west strip with the pass-through's second stage gathered at the three channel
mouths (green), the four partitions, the write and read strip (yellow), the
macro column and the east strip (cyan). The partition shows its four lanes in
bands.

## Targets and results

Release 1.1 is commit b8ec94c (run R13): `make signoff`, run as one command
from a clean checkout with an empty build folder, rebuilt both levels from
committed files, passed the project's own checks and ended in SIGNOFF PASS
with `--release` at both levels, the partition first. The tag `v1.1` is on
the commit that adds these notes and the run records to it. Release 1.0 is
commit 94fd0cf (run R10), tagged `v1.0` on 73ad218. A copy of the
repository may carry the branch without its tags, so the commit hashes are
what identify each release. The figures below name their run. Cells are counted as the specification defines them (section
Cell counts), each level's own standard cells with taps, end caps, fill and
decap cells, macros and partitions left out.

| Target | Limit | Release 1.0 (R10, 94fd0cf) | Release 1.1 (R13, b8ec94c) |
|---|---|---|---|
| Forwarded words per microsecond, workload | >= 15,900 | 16,000 | 16,000 |
| Worst forwarding latency, zero skew, no SKP added | <= 18 CORECLK cycles | 16.75 | 16.75 |
| lane_quad cells | <= 48,000 | 12,347 synthesized, 15,492 routed | 12,341 synthesized, 14,947 routed |
| retimer_top cells of its own | <= 36,000 | 28,542 synthesized, 46,429 routed | 28,633 synthesized, 46,307 routed |
| Die outline, lane_quad and retimer_top | <= 5,090 and 41,100 um2 | 5,085 and 41,092 um2 | 5,085 and 41,092 um2 |
| lane_quad sign-off | SIGNOFF PASS | PASS with --release, 29 checks | PASS with --release, 28 checks (lock not applicable, see R13) |
| retimer_top sign-off | SIGNOFF PASS | PASS with --release, 31 checks | PASS with --release, 30 checks (lock not applicable, see R13) |
| lane_quad setup and hold slack | >= 0 | +25.0, +4.9 ps | +108.8, +7.6 ps |
| retimer_top setup and hold slack | >= 0 | +17.1, +7.0 ps | +22.9, +5.9 ps |
| Flat timing, both levels, both modes, SS/TT/FF | >= 0 | +7.4 ps setup, +5.6 ps hold | +24.6 ps setup (func SS), +10.1 ps hold (FF) |
| lane_quad hold buffers | <= 8% of cell area | 4.22% (1,531) | 3.19% (1,088) |
| retimer_top hold buffers | <= 10% of cell area | 4.77% (5,500) | 4.78% (5,505) |
| CORECLK skew and insertion across the levels | 100 / 600 ps | 45.7 / 333.0 ps | 45.9 / 349.0 ps (SS) |
| RXCLK skew and insertion across the levels | 80 / 350 ps | 7.7 / 202.1 ps | 10.2 / 197.8 ps (SS) |
| Scan chain length | <= 250 flops | 210 and 230 | 210 and 230 |
| Static IR drop, partition and top | <= 1% and 2% | 0.25/0.27% and 0.69/0.65% | 0.28/0.28% and 0.74/0.62% |
| Power at the workload, block | none | 101.2 mW | 99.4 mW |
| Mutants, partition and top (all, control) | 85% and 70% | 93.3/80.0% and 90.0/95.0% | 93.3/80.0% and 90.0/95.0% |
| CI from an empty build folder | 20 min aim | about 46 min | 16 min 20 s (R12) |

The top's hold slack is 1.1 ps below release 1.0's. Its worst hold path is
the same kind in both: a word from a partition output into a deskew macro's
write data pin, which the macro's typical-only view asks 50 ps of hold. In
R13 it is `u_quad_2/lane_data_3[42]` into `u_deskew_lane_11`, with no hold
buffer on it; the router's timer read the top's worst hold at FF as +14.0 ps
and sign-off reads +5.9 ps (in R10, +8.3 and +7.0 ps). The top's synthesized cells
grew by 91 with the partition's `scan_clk` pin gone, and its hold buffers by
5, for the reason under Open. The top's IR drop on VDD rose from 0.69% to
0.74%, at a deskew macro's clock buffer; its cause was not analysed.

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
* Release 1.1 (b8ec94c): `make signoff` from a clean checkout, both levels
  SIGNOFF PASS with `--release`, own checks 9 of 9, 16 of 16 and the
  hand-off SDC's 12 of 12, and every committed hand-off view equal to the
  rebuilt one (R13).
* The hand-off SDC of each level, mode and corner is generated with its port
  budgets resolved, reads in a fresh timer session with the hand-off
  netlist, SPEF and Liberty alone, and gives the committed constraints' slack
  at every port. Each level hands off one SPEF.
* The top's die is built at its outline whatever the synthesized area (the
  R11 top had grown 0.054 um past it, which its record run found).
* The scan flops' D pins are out of shift hold between registers, with an
  assertion in the scan shift simulation that SE is 1 on every scan flop at
  every shift edge. Hold repair pads only the ends that miss its margin.
* CI runs its parts side by side (R12).

Open:

* The pass-through ports keep their shift hold check, which sign-off asks of
  every clocked port, and the top's routed repair margin of 14 ps, set for
  the flat shift hold of a chain input into a partition, pads the scan chains
  between core-clock flops (2,939 buffers), so the top's hold buffers stay at
  release 1.0's level (5,505 against 5,500). A build with 8 ps had 2,373 in
  all but failed flat shift hold by 4.1 ps (R11); a repair aimed at that one
  path was not tried.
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
checks, gathers the hand-off views, checks the hand-off SDC and signs both
levels off with `--release`. `make final-quad views-quad-routed` takes the partition to
GDS and its routed views, `make final-top views-top QUAD_ROUTED=1` takes the
top on them to GDS and its own views, `make handoff QUAD_ROUTED=1` gathers the
hand-off views, `make checks-quad checks-top` runs the project's own
checks on the routed levels, and `make checks-handoff-sdc QUAD_ROUTED=1`
reads each hand-off SDC alone against the committed constraints. Results go to `build/`.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions, OpenROAD, OpenSTA, KLayout and Verilator, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

* `doc/specification.rst`: the design, its floorplan, clocking and derived sizes
* `doc/interface.rst`: ports, registers, packets and the outcome where requests meet
* `doc/design_review.rst`: the review findings and the test or run that covers each
* `doc/integration.rst`: notes for chip integration
* `doc/release_notes.rst`: what releases 1.0 and 1.1 sign off, what changed between them, and what stays open
* `runs/`: the runs table and a record of each run that decided something
