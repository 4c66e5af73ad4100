# Pirongia-RT

Pirongia-RT is one direction of the forwarding datapath of a x16 PCIe 5.0 and
CXL 2.0 retimer in ASAP7 at a 1.125 GHz core clock. Sixteen receive lanes on
their own recovered clocks are aligned, descrambled and checked in four
hardened lane partitions (`lane_quad`), cross into the core clock through
elastic buffers, are deskewed in sixteen 32x46 register-file macros at the top
(`retimer_top`), have SKP words added or removed to match the transmit rate,
and leave re-scrambled through 12-word TX staging. The reverse direction's
576-bit lane bus passes through in two register stages.

<img src="doc/images/retimer_top_routed.png" alt="retimer_top routed" width="240"> <img src="doc/images/lane_quad_routed.png" alt="lane_quad routed" width="240"> <img src="doc/images/lane_quad_eco_cells.png" alt="lane_quad ECO cells" width="240">

The pictures are the layouts of release 1.2 (run R14): the routed top, whose
own layout is that of release 1.1 (R13), the routed and filled partition
after the functional ECO, and the same partition with the ECO's 20 cells
marked (gates green, the new registers yellow), one group at the east end
of each lane's band. In the top you see the west strip with the
pass-through's second stage gathered at the three channel mouths, the four
partitions, the write and read strip, the macro column and the east strip.

## Targets and results

Release 1.2 is commit f4fb3c1 (run R14). It holds a restarted lane down
until its first write (specification, section Lane status) by a functional
ECO on the routed 1.1 partition, with the top's own layout unchanged. `make
signoff`, run as one command from a clean checkout with an empty build
folder beside this one, rebuilt both 1.1 levels from the 1.1 sources and
found them equal to release 1.1, took the partition through the ECO, passed
the project's own checks and ended in SIGNOFF PASS with `--release` for the
partition and then the top, sign-off's lock check included. The tag `v1.2`
is on the commit that adds these notes and the run record to it. Release
1.1 is commit b8ec94c (R13, tag `v1.1` on c4c69f6) and release 1.0 is commit
94fd0cf (R10, tag `v1.0` on 73ad218). A copy of the repository may carry
the branch without its tags, so the commit hashes are what identify each
release. The figures below name their run. Cells are counted as the
specification defines them (section Cell counts), each level's own standard
cells with taps, end caps, fill and decap cells, macros and partitions left
out.

| Target | Limit | Release 1.1 (R13, b8ec94c) | Release 1.2 (R14, f4fb3c1) |
|---|---|---|---|
| Forwarded words per microsecond, workload | >= 15,900 | 16,000 | 16,000 |
| Worst forwarding latency, zero skew, no SKP added | <= 18 CORECLK cycles | 16.75 | 16.75 |
| lane_quad cells | <= 48,000 | 12,341 synthesized, 14,947 routed | 12,392 synthesized, 14,967 routed (20 added by the ECO) |
| retimer_top cells of its own | <= 36,000 | 28,633 synthesized, 46,307 routed | 28,633 synthesized, 46,307 routed (the 1.1 layout) |
| Die outline, lane_quad and retimer_top | <= 5,090 and 41,100 um2 | 5,085 and 41,092 um2 | 5,085 and 41,092 um2 |
| lane_quad sign-off | SIGNOFF PASS | PASS with --release, 28 checks (lock not applicable) | PASS with --release, 30 checks, lock check run |
| retimer_top sign-off | SIGNOFF PASS | PASS with --release, 30 checks (lock not applicable) | PASS with --release, 32 checks, lock check run |
| lane_quad setup and hold slack | >= 0 | +108.8, +7.6 ps | +107.3, +7.5 ps |
| retimer_top setup and hold slack | >= 0 | +22.9, +5.9 ps | +22.9, +5.9 ps |
| Flat timing, both levels, both modes, SS/TT/FF | >= 0 | +24.6 ps setup (func SS), +10.1 ps hold (FF) | +24.6 ps setup (func SS), +10.1 ps hold (FF) |
| lane_quad hold buffers | <= 8% of cell area | 3.19% (1,088) | 3.19% (1,088) |
| retimer_top hold buffers | <= 10% of cell area | 4.78% (5,505) | 4.78% (5,505) |
| CORECLK skew and insertion across the levels | 100 / 600 ps | 45.9 / 349.0 ps (SS), 14,598 sinks | 45.9 / 349.1 ps (SS), 14,614 sinks |
| RXCLK skew and insertion across the levels | 80 / 350 ps | 10.2 / 197.8 ps (SS) | 10.2 / 197.8 ps (SS) |
| Scan chain length | <= 250 flops | 210 and 230 | 210 and 230, partition chains that took a new register one flop longer |
| Static IR drop, partition and top | <= 1% and 2% | 0.28/0.28% and 0.74/0.62% | 0.28/0.28% and 0.74/0.62% |
| Power at the workload, block | none | 99.4 mW | 99.1 mW |
| Mutants, partition and top (all, control) | 85% and 70% | 93.3/80.0% and 90.0/95.0% | 93.3/80.0% and 90.0/95.0%; 93.3/100% and 93.3/100% with the bench of R15 (f7e2ff7) |
| ECO: cells added, moved, nets rerouted | <= 60, 0, 1% of nets | | 20 (4 registers, 16 gates, no hold buffer), 0 moved, removed or resized, 63 nets (0.41%) |
| CI from an empty build folder | 20 min aim | 16 min 20 s (R12) | 13 min 57 s (R14, on 03b33a0, the notes commit after the release commit) |

The partition's setup slack is 1.5 ps below release 1.1's, on a counter
path that passes no ECO cell (release notes, section Release 1.2); its
hold slack is 0.1 ps lower and its power 0.006 mW higher with the 20
added cells. The 1.2 RTL synthesizes to 51 more cells, a netlist that
serves only as the reference of the equivalence checks. The top's own
figures are those of its 1.1 layout.

## What is closed and what is open

RTL freeze was declared at commit b366ebf. Four RTL changes came after it,
each with a failing report, test or review as its reason: the clock muxes
moved into the top (ed478fe and c2a7ec2), the rate matcher tracks its fill
from the third cycle of TX (75b70e0), the partition's `scan_clk` pin, which
reached no flop, was removed on review of the release 1.0 hand-off
(956811e), and the restart state of release 1.2 (df2b47d), which the lane
restart test's false up interval after a short lane reset asked for.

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
* Release 1.2 (f4fb3c1): a restarted lane stays down until its first
  write, whatever `link_active` does, and through a core reset; CORECLK
  runs through every lane reset; every word captured more than 21 RXCLK
  cycles after the reset pin rises is kept. The new lane restart cases fail
  on the 1.1 RTL and pass on 1.2. The partition took the change by a
  scripted functional ECO on its routed 1.1 database before fill, with no
  start cell moved, and the top was signed off over it with its own 1.1
  layout (R14).
* Both RTL versions build from committed files in one tree: `rtl/` is 1.2,
  and make writes the 1.1 `lane_down` from it and `eco/lane_down_1_1.patch`.
  `make check-start` shows both 1.1 levels, rebuilt that way, equal to the
  release 1.1 checksums and views (16 of 16).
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
* The main bench's `lane_reset` run restarts lanes on a silent link, around
  a core reset and with a stopped clock, and its `config` run ends in scan
  capture, where each lane must stay down until it takes a word on SCANCLK.
  The testbench's own `scan_capture` run passes without the white-box probe
  (R15, commit f7e2ff7).

Open:

* The top's frozen check starts at the top's own database before fill, not
  at its final 1.1 layout, because sign-off refuses a start equal to the
  final layout, which the unchanged top is. It keeps every kind but the base
  layers, which count the fill cells; that the final top equals release 1.1
  is shown by `make check-start` and the unchanged checksums of its netlist
  and SPEF.
* In the release run of R14 the partition's survivor proof did not finish
  within its time-out, so its survivors were counted without it; the score
  is the same as 1.1's.
* The pass-through ports keep their shift hold check, which sign-off asks of
  every clocked port, and the top's routed repair margin of 14 ps, set for
  the flat shift hold of a chain input into a partition, pads the scan chains
  between core-clock flops (2,939 buffers), so the top's hold buffers stay at
  release 1.0's level (5,505 against 5,500). A build with 8 ps had 2,373 in
  all but failed flat shift hold by 4.1 ps (R11); a repair aimed at that one
  path was not tried.
* Mutants that sign-off's bench leaves alive. Since R15 the main bench
  kills the partition's survivors 92, 93, 96 and 101 and the top's 18 and
  107, so four are left, none with a check at the top's ports that the
  specification supports (R15). The partition's 12 and 21 stay undecided by
  its equivalence search; 12 differs only in the second cycle after
  power-up and 21 only at the partition's `lane_data_2`. The top's search
  cannot run on this machine (43.5 GB, killed), and its 7 and 8 are caught
  only by `tests/white_box`. No mutant of sign-off's draw lands in the new
  restart logic. Release 1.2 (f4fb3c1) was signed off with the earlier
  bench and its scores.
* CI does not run the ECO. It runs the partition through placement only;
  `make signoff` routes it and runs the ECO stage.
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
constraint checks. Its parts run in three lanes, each with its log in `build/ci`.

`make signoff` builds release 1.2 from committed files. It builds both levels
of release 1.1 from the 1.1 sources (`make final-quad views-quad-routed`,
then `make QUAD_ROUTED=1 final-top views-top`), compares them with the
release (`make QUAD_ROUTED=1 check-start`), takes the routed partition
through the ECO to GDS and its views (`make final-quad-eco views-quad-eco`),
merges the top with the 1.2 partition (`make QUAD_ROUTED=1 eco-top-gds`),
runs the project's checks on both levels (`make checks-quad`, `make
QUAD_ROUTED=1 checks-top`), gathers the hand-off views (`make
QUAD_ROUTED=1 handoff`), checks the hand-off SDC (`make QUAD_ROUTED=1
checks-handoff-sdc`) and signs off `signoff/lane_quad.toml` and then
`signoff/retimer_top_eco.toml` with `--release`. `signoff/retimer_top.toml`
signs off the top on the partition it was built on, for a normal build in
which the top follows a changed partition. `make eco-paths` reports the
worst paths through the ECO's cells. Results go to `build/`.

To rebuild release 1.1 alone, run the first three steps above, which build
it from this tree, or check out b8ec94c and run `make signoff` there.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions, OpenROAD, OpenSTA, KLayout and Verilator, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

* `doc/specification.rst`: the design, its floorplan, clocking and derived sizes
* `doc/interface.rst`: ports, registers, packets and the outcome where requests meet
* `doc/design_review.rst`: the review findings and the test or run that covers each
* `doc/integration.rst`: notes for chip integration
* `doc/release_notes.rst`: what releases 1.0, 1.1 and 1.2 sign off, what changed between them, and what stays open
* `runs/`: the runs table and a record of each run that decided something
