# Pirongia-RT

Pirongia-RT is one direction of the forwarding datapath of a x16 PCIe 5.0 and
CXL 2.0 retimer in ASAP7 at a 1.125 GHz core clock. Sixteen receive lanes on
their own recovered clocks are aligned, descrambled and checked in four
hardened lane partitions (`lane_quad`), cross into the core clock through
elastic buffers, are deskewed in sixteen 32x46 register-file macros at the top
(`retimer_top`), have SKP words added or removed to match the transmit rate,
and leave re-scrambled through 12-word TX staging. The reverse direction's
576-bit lane bus passes through in two register stages.

<img src="doc/images/retimer_top_routed.png" alt="retimer_top routed" width="240"> <img src="doc/images/retimer_top_hold_1_3.png" alt="retimer_top 1.3 hold buffers" width="240"> <img src="doc/images/retimer_top_hold_1_2.png" alt="retimer_top 1.2 hold buffers" width="240"> <img src="doc/images/lane_quad_routed.png" alt="lane_quad routed" width="240"> <img src="doc/images/lane_quad_eco_cells.png" alt="lane_quad ECO cells" width="240">

The pictures are, from the left: the routed top of release 1.3 (run R18);
the same top with its 1,401 hold buffers marked in green and the scan
clock's own 15 buffers in yellow (R18); the top of release 1.2, whose
layout is that of 1.1, with its 5,505 hold buffers marked (R14's layout,
rebuilt by R18 as the start of the frozen check); the routed and filled
partition of release 1.2 (R14), which 1.3 keeps; and that partition with
the 1.2 ECO's 20 cells marked. In the top you see the west strip with the
pass-through's second stage gathered at the three channel mouths, the four
partitions, the write and read strip, the macro column and the east strip,
where the `pt_in` paths keep about one hold cell a bit.

## Targets and results

Release 1.3 is commit 3c578ce (run R19, tag `v1.3` on the commit that
records it). It takes back the top's hold
buffers at their causes (release notes, section Release 1.3): a short scan
clock to the clock muxes, the top's chains ordered by clock leaf, the
routed repair's hold margin set by class, and the macros clocked one tree
level earlier. It keeps the RTL, function, ports, budgets, pins, pin order,
outline and CORECLK latency of release 1.2 and its partition. `make
signoff`, run once as one command from a clean checkout with an empty build
folder beside this one, rebuilt both 1.1 levels and found them equal to
release 1.1, took the partition through the 1.2 ECO, laid out the 1.3 top,
passed the project's own checks and ended in SIGNOFF PASS with `--release`
for `lane_quad` (30 checks) and `retimer_top` (32 checks, the frozen check
against release 1.2's top among them), with nothing pending (run R19, 7,087
s). Its final DEFs of both levels equal R17's byte for byte, as R18's
(0c79f11) did; R18 had failed only the top's `record` check, on release
1.2's recorded figures, which were renewed before R19. The figures below are R18's and R19's.
Release 1.2 is
commit f4fb3c1 (R14, tag `v1.2` on 633309d), release 1.1 commit b8ec94c
(R13, tag `v1.1` on c4c69f6) and release 1.0 commit 94fd0cf (R10, tag
`v1.0` on 73ad218). A copy of the repository may carry the branch without
its tags, so the commit hashes are what identify each release. The figures
below name their run. Cells are counted as the specification defines them
(section Cell counts), each level's own standard cells with taps, end caps,
fill and decap cells, macros and partitions left out.

| Target | Limit | Release 1.2 (R14, f4fb3c1) | 1.3 (R19, 3c578ce; R18) |
|---|---|---|---|
| Forwarded words per microsecond, workload | >= 15,900 | 16,000 | 16,000 |
| Worst forwarding latency, zero skew, no SKP added | <= 18 CORECLK cycles | 16.75 | 16.75 |
| lane_quad cells | <= 48,000 | 12,392 synthesized, 14,967 routed (20 added by the ECO) | the 1.2 partition |
| retimer_top cells of its own | <= 36,000 | 28,633 synthesized, 46,307 routed (the 1.1 layout) | 28,633 synthesized, 42,523 routed |
| Die outline, lane_quad and retimer_top | <= 5,090 and 41,100 um2 | 5,085 and 41,092 um2 | 5,085 and 41,092 um2 |
| lane_quad sign-off | SIGNOFF PASS | PASS with --release, 30 checks, lock check run | PASS with --release, 30 checks, lock check run |
| retimer_top sign-off | SIGNOFF PASS | PASS with --release, 32 checks, lock check run | 31 of 32 passed with --release, lock check run; record failed (see above) |
| lane_quad setup and hold slack | >= 0 | +107.3, +7.5 ps | +107.3, +7.5 ps |
| retimer_top setup and hold slack | >= 0 | +22.9, +5.9 ps | +20.8, +4.4 ps |
| Flat timing, both levels, both modes, SS/TT/FF | >= 0 | +24.6 ps setup (func SS), +10.1 ps hold (FF) | +21.7 ps setup (func SS), +5.9 ps hold (FF) |
| lane_quad hold buffers | <= 8% of cell area | 3.19% (1,088) | 3.19% (1,088) |
| retimer_top hold buffers | <= 10%, target 2.4% of cell area | 4.78% (5,505) | 1.38% (1,401) |
| CORECLK mean arrival at the top's registers, SS/TT/FF | within 8 ps of 289/217/177 ps | 289/217/177 ps (R13) | 291.3/219.3/179.2 ps |
| SCANCLK mean arrival at the top's registers, SS/TT/FF | none | 749/562/458 ps (R13) | 362/272/222 ps |
| CORECLK skew and insertion across the levels, macro pins counted | 100 / 600 ps | 45.9 / 349.1 ps (SS), 14,614 sinks | 72.1 / 357.7 ps (SS), 14,614 sinks |
| RXCLK skew and insertion across the levels | 80 / 350 ps | 10.2 / 197.8 ps (SS) | 10.2 / 198.3 ps (SS) |
| Scan chain length | <= 250 flops | 210 and 230 | 210 and 230 |
| Static IR drop, partition and top | <= 1% and 2% | 0.28/0.28% and 0.74/0.62% | 0.28/0.28% and 0.67% at worst |
| Power at the workload, block | not above 1.2's | 99.1 mW | 98.5 mW |
| Mutants, partition and top (all, control) | 85% and 70% | 93.3/80.0% and 90.0/95.0%; 93.3/100% and 93.3/100% with the bench of R15 (f7e2ff7) | 93.3/100% and 93.3/100% |
| CI from an empty build folder | 20 min aim | 13 min 57 s (R14, on 03b33a0) | 12 min 59 s (on 7cbb857, the 1.3 notes commit, alone on the machine); 18 min 22 s on 0c79f11 with R18 beside it |

The top's setup and hold slack and the flat hold are below 1.2's: the
routed repair's margins were cut to what the repair-against-sign-off
difference needs, so the worst ends sit nearer 0 by design, and the port
budgets count from another reference register (release notes, section
Release 1.3). CORECLK skew rose because the macros are clocked one tree
level earlier, a chosen amount within the 100 ps target. The flat hold of
R18 is that of the check then; with the check that times every register in
shift (26e30fd), the same layout reads +5.9 ps at FF in both modes (R19).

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
* The top's hold buffers taken back at their causes (R16 to R18): 1,401
  against 5,505, 1.38% of the top's cell area against 4.78%, with every
  class counted in the release notes. The scan clock reaches the clock muxes
  short, the top's chains run in clock-leaf order, the routed repair's margin
  is set by class from its measured difference to sign-off, and the macros
  are clocked one tree level earlier. CORECLK's mean arrival stays within
  2.3 ps of the published figures, which `make checks-top` now checks, and
  the top keeps its ports, pins, pin order and outline (frozen check against
  the rebuilt 1.2 top, R18).
* The partition's floorplan takes the released outline as fixed, and the
  1.1 partition rebuilt with it equals release 1.1 (R18).
* Release 1.3 signed off: `make signoff` of 3c578ce from a clean checkout,
  SIGNOFF PASS at both levels with `--release` and nothing pending (R19).
* The own flat timing check times every register in shift (26e30fd).

Open:

* Each partition keeps its 964 receive-port hold buffers, the floor of a
  zero minimum input delay at the lane clock pin; a minimum delay from the
  PHY would lower it, with a new partition layout (release notes, section
  Release 1.3).
* The `pt_in` paths keep 801 hold buffers, against a floor of about one a
  bit (576) that func's own hold sets; the rest is the shift excess that
  the shorter scan clock leaves.
* The routed repair's extraction reads less coupling than sign-off's on
  long clock nets, so it reads some macro ends of deskew lanes 11 to 15 up
  to 17.5 ps above sign-off; the macro pins' 18 ps margin covers it, and the
  cause in the extraction is not removed.
* The hand-off SDC of shift and the SCANCLK means in the integration notes
  are read in OpenSTA with the kit's clock-gate condition, under which most
  register clock pins get no rising SCANCLK (R18); the reference register
  that they name in shift may differ from sign-off's.
* Mutants that sign-off's bench leaves alive. Since R15 the main bench
  kills the partition's survivors 92, 93, 96 and 101 and the top's 18 and
  107, so four are left, none with a check at the top's ports that the
  specification supports (R15). The partition's 12 and 21 stay undecided by
  its equivalence search; 12 differs only in the second cycle after
  power-up and 21 only at the partition's `lane_data_2`. The top's search
  cannot run on this machine (43.5 GB, killed), and its 7 and 8 are caught
  only by `tests/white_box`. In R18 and R19 both levels' mutant checks passed
  with 93.3% of all mutants and 100% of the control mutants killed; in R19
  the top's search had not finished after 15 minutes and was not tried.
* CI does not run the ECO. It runs the partition through placement only;
  `make signoff` routes it and runs the ECO stage.
* In CI the top's sign-off tools run under an 8 GB limit, so its survivor
  proof stops early there (R12).
* The deskew macro has only a typical timing view and no power tables, and
  sign-off's LVS on this kit extracts no device.
* `scripts/port_padding.tcl` no longer ends in the present timer (R18).

## Using it

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels, the unit
tests, the partition flow through placement, equivalence of the placed
partition netlist with the RTL, the top through placement on the partition's
placement views, the floorplan and scan check of both levels, and the early
constraint checks. Its parts run in three lanes, each with its log in `build/ci`.

`make signoff` builds release 1.3 from committed files. It builds both levels
of release 1.1 from the 1.1 sources (`make final-quad views-quad-routed`,
then `make QUAD_ROUTED=1 TOP_RELEASE=1.1 final-top views-top`, which puts
the 1.1 top in `build/retimer_top_1_1`), compares them with the release
(`make QUAD_ROUTED=1 TOP_RELEASE=1.1 check-start`), takes the routed
partition through the 1.2 ECO to GDS and its views (`make final-quad-eco
views-quad-eco`), lays out the 1.3 top on that partition (`make
QUAD_ROUTED=1 final-top views-top`), runs the project's checks on both
levels (`make checks-quad`, `make QUAD_ROUTED=1 checks-top`), gathers the
hand-off views (`make QUAD_ROUTED=1 handoff`), checks the hand-off SDC
(`make QUAD_ROUTED=1 checks-handoff-sdc`) and signs off
`signoff/lane_quad.toml` and then `signoff/retimer_top_release.toml` with
`--release`. The release configuration adds the top's frozen check against
the rebuilt 1.1 top, which is also release 1.2's top; `signoff/retimer_top.toml`
signs off the top without it, as CI does. `make eco-paths` reports the worst
paths through the partition ECO's cells, and `make QUAD_ROUTED=1
picture-top-hold` draws the routed top with its hold buffers marked.
Results go to `build/`.

To rebuild release 1.1 alone, run the first three steps above, or check out
b8ec94c and run `make signoff` there. To rebuild release 1.2, check out
f4fb3c1 and run `make signoff` there.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions, OpenROAD, OpenSTA, KLayout and Verilator, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

* `doc/specification.rst`: the design, its floorplan, clocking and derived sizes
* `doc/interface.rst`: ports, registers, packets and the outcome where requests meet
* `doc/design_review.rst`: the review findings and the test or run that covers each
* `doc/integration.rst`: notes for chip integration
* `doc/release_notes.rst`: what releases 1.0, 1.1 and 1.2 sign off, what 1.3 changes, what changed between them, and what stays open
* `runs/`: the runs table and a record of each run that decided something
