# Pirongia-RT

Pirongia-RT is one direction of the forwarding datapath of a x16 PCIe 5.0 and
CXL 2.0 retimer in ASAP7 at a 1.125 GHz core clock. Sixteen receive lanes on
their own recovered clocks are aligned, descrambled and checked in four
hardened lane partitions (`lane_quad`), cross into the core clock through
elastic buffers, are deskewed in sixteen 32x46 register-file macros at the top
(`retimer_top`), have SKP words added or removed to match the transmit rate,
and leave re-scrambled through 12-word TX staging. The reverse direction's
576-bit lane bus passes through in two register stages.

<img src="doc/images/retimer_top_routed.png" alt="retimer_top routed" width="240"> <img src="doc/images/retimer_top_hold_buffers.png" alt="retimer_top hold buffers" width="240"> <img src="doc/images/lane_quad_routed.png" alt="lane_quad routed" width="240">

The pictures are, from the left: the routed top of release 1.5 (run R29);
the same top with its hold buffers marked in green and the scan clock's own
buffers in yellow (R29, drawn by `make QUAD_ROUTED=1 picture-top-hold`);
and the routed and filled partition (R24, unchanged since), both drawn by
the final stages. In the top you see the west strip with the pass-through's second
stage gathered at the three channel mouths, the four partitions, the write
and read strip, the macro column and the east strip, where the `pt_in` paths
keep about one hold cell a bit.

## Targets and results

Release 1.5 is commit 6c72cda, which is not yet signed off (run R30 below)
and has no tag. It mends two rate-matching defects of release 1.4 in one RTL
change at the top (release notes, section Release 1.5): the start of
transmission now takes the ready slot that makes the lowest staging fill
`SET_POINT` whatever the phases of the crossing, the ready pattern and the
gearbox gaps, and SKP words are removed at a lowest fill of 5, which a
lasting TX ready skew of 2 words reaches. The partition does not change
(its layout is R24's); the top is laid out again once on it (R29), with
the west and the write and read strips narrowed so that the east strip
keeps under 62%, and every pin at its release 1.3 shape. Sign-off run R30,
in a checkout of the release commit's files on R29's build:
`signoff/retimer_top_release.toml --release` ended in SIGNOFF FAIL with 31 checks passed; its one failure is `levels`, because the partition's passing report (R27) predates the 1.5 RTL, so the partition's own `--release` run on the 1.5 RTL must pass first. The
partition's `--release` run was stopped after 103 minutes with 17 checks
passed, because the top's run beside it needed the memory, and it was not
made again: the partition's layout, netlist and RTL are those that R27
signed off with `--release`, and its bench passed 19 of 19 on the 1.5 RTL
(R30). No `make signoff` of the release commit from an empty build folder
was made. In the
1.5 column below, the layout and timing figures are those of R29's layout
and the bench, power and sign-off figures are R30's.

Release 1.4 is commit 72decc9 (run R27, tag `v1.4` on c192681), release 1.3
commit 3c578ce (R19, tag `v1.3` on 72b85cf), release 1.2 commit f4fb3c1
(R14, tag `v1.2` on 633309d), release 1.1 commit b8ec94c (R13, tag `v1.1`
on c4c69f6) and release 1.0 commit 94fd0cf (R10, tag `v1.0` on 73ad218). A
copy of the repository may carry the branch without its tags, so the
commit hashes are what identify each release. The figures below name their
run. Cells are counted as the specification defines them (section Cell
counts), each level's own standard cells with taps, end caps, fill and
decap cells, macros and partitions left out.

| Target | Limit | 1.4 (R27, 72decc9) | 1.5 (R30, 6c72cda) |
|---|---|---|---|
| Forwarded words per microsecond, workload | >= 15,900 | 16,000 | 16,000 |
| Worst forwarding latency, zero skew, no SKP added | <= 18 CORECLK cycles | 15.62 first alignment, 16.65 over the bench's 24 alignments; 18.26 at the phases of `rate_phases` and 18.72 with independent gearbox gaps (1.4 RTL in the simulator) | 15.62 first alignment, 16.13 over 24 alignments at random phases, 16.72 over 9 alignments at chosen phases (`rate_phases`), 16.92 with independent gearbox gaps (`rate_skew_nominal`) |
| SKP words changed at nominal rates | none | none in R27's bench | none in R30's bench |
| SKP removals, RX 600 ppm fast with 2 words of ready skew | a removal at most sets | none in 20 sets, then an overflow | 14 in 20 sets, no overflow (`ready_skew_fast`) |
| lane_quad cells | <= 48,000 | 12,483 synthesized, 15,183 routed | unchanged |
| retimer_top cells of its own | <= 36,000 | 29,753 synthesized, 43,473 routed | 32,095 synthesized, 45,534 routed |
| Die outline, lane_quad and retimer_top | <= 5,090 and 41,100 um2 | 5,085 and 41,092 um2 | 5,085 and 41,092 um2 |
| lane_quad sign-off | SIGNOFF PASS | PASS with --release, 30 checks | not made again for 1.5: R27's PASS on the same layout; 17 checks passed before the run was stopped, bench 19 of 19 (R30) |
| retimer_top sign-off | SIGNOFF PASS | PASS with --release, 32 checks | FAIL with --release: 31 passed, `levels` failed for want of the partition's run on the 1.5 RTL (R30) |
| lane_quad setup and hold slack | >= 0 | +34.5, +6.3 ps | +34.5, +6.3 ps (R24's layout) |
| retimer_top setup and hold slack | >= 0 | +34.0, +0.05 ps | +23.5, +7.0 ps |
| Flat timing, both levels, both modes, SS/TT/FF | >= 0 | +29.7 ps setup (func SS), +9.0 ps hold (FF) | +21.1 ps setup (func SS), +9.0 ps hold (FF) |
| lane_quad starting utilization after the scan swap | 58%, within 0.5 points | 58.485% | 58.485% |
| Top strips after placement | <= 62% each | east 61.2% | west 37.3%, write and read 42.7%, east 60.3% |
| lane_quad hold buffers | <= 8% of cell area | 3.22% (1,115) | 3.22% (1,115) |
| retimer_top hold buffers | <= 10%, target 2.4% of cell area | 1.50% (1,551) | 1.38% (1,465) |
| CORECLK mean arrival at the top's registers, SS/TT/FF | within 8 ps of the published 298/223/181 ps | 298.0/222.7/181.2 ps | 290.9/219.5/179.5 ps |
| CORECLK skew and insertion across the levels, macro pins counted | 100 / 600 ps | 74.5 / 366.1 ps (SS) | 48.0 / 346.0 ps (SS) |
| RXCLK skew and insertion across the levels | 80 / 350 ps | 10.3 / 198.8 ps (SS) | 10.3 / 199.4 ps (SS) |
| Scan chain length | <= 250 flops | 210 and 236 | 210 and 246 |
| Static IR drop, partition and top | <= 1% and 2% | 0.25/0.29% and 0.69/0.61% | 0.25/0.29% (R27, unchanged partition) and 0.71% at worst (R30) |
| Power at the workload, block | none | 99.5 mW | 100.6 mW |
| CI from an empty build folder | 20 min aim | 52 min (on 8c2d873) | not measured before submission |

The top's own cells grew by the start floor logic of `deskew_control` (a
write delay line, two tracking bits and a floor register for each lane, and
the minimum over the lanes) and a ready slot counter in each `tx_staging`.
The worst latency after an alignment at nominal rates no longer depends on
where the start falls: the lowest staging fill is `SET_POINT` at every
phase, and the worst word is set by how far the fill moves above it as the
crossing, the ready pattern and the gearbox gaps pass each other.

## What is closed and what is open

RTL freeze was declared at commit b366ebf. Six RTL changes came after it,
each with a failing report, test or review as its reason: the clock muxes
moved into the top (ed478fe and c2a7ec2), the rate matcher tracks its fill
from the third cycle of TX (75b70e0), the partition's `scan_clk` pin, which
reached no flop, was removed on review of the release 1.0 hand-off
(956811e), the restart state of release 1.2 (df2b47d), which the lane
restart test's false up interval after a short lane reset asked for, and the
forwarding fixes of release 1.4 (9088f10, 0993a2e, bd13ac1, feed33a and
574c343) and the rate-matching fixes of release 1.5 (4785c69 and c3e9fc2),
each with a bench run that fails on the RTL before it.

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
* Releases 1.1 to 1.3 rebuild from their own commits (section Using it);
  at 3c578ce `make check-start` showed both 1.1 levels equal to the release
  1.1 checksums and views (16 of 16, R19).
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

* Release 1.4's forwarding fixes (design review, DR-27 to DR-33): block
  lock on the 32.0 GT/s EIEOS sequence, the PCI Express scrambler register,
  scrambling by symbol, the Control SKP end, the start of transmission at a
  word count and the SKP thresholds, the elastic buffer's discard after an
  overflow, and the deskew marker on the second EIEOS of a sequence. Each
  has a bench test that fails on the RTL before its fix; the bench keeps
  twelve runs by letting a run list several tests, and `tests/white_box`
  checks the partitions' lane words. Over 576 alignments at nominal rates
  no SKP word changed and every word took at most 17.61 cycles (R20
  record).
* Both levels laid out again for it (R24, R25), with every pin at its
  release 1.3 shape: the frozen checks keep ports, pins, pin order and
  outline against release 1.3's partition and top, built by make at 3c578ce.
* Release 1.4 signed off: SIGNOFF PASS at both levels with `--release` and
  nothing pending, the partition with 30 checks and the top with 32, on the
  layouts of R25 in a checkout of 72decc9 (R27). Its bench figures and the
  block's power (99.5 mW) are recorded.
* The block aligner's unit test `tests/block_aligner` catches the two
  aligner mutants that sign-off's bench leaves alive (102 and 103 of R27).
* Release 1.5's rate-matching fixes (design review, DR-34 and DR-35): the
  start of transmission at the ready slot that makes the lowest staging fill
  `SET_POINT` (2) at every phase of the crossing, the ready pattern and the
  gearbox gaps, and removal at a lowest fill of 5, which a lasting 2-word
  TX ready skew reaches. The bench runs `rate_phases`, `rate_skew_nominal`
  and `ready_skew_fast` fail on the 1.4 RTL and pass on 1.5 (seeds 1 to 8
  and 48 random phase draws of `rate_phases` in the simulator, and the
  bench of R30).
* The top laid out again for it once (R29), on the partition of R24, with
  the top's own checks 19 of 19 and the same abstract, ports, pins, pin
  order and outline as release 1.3.

Open:

* The top's `--release` sign-off of release 1.5 (R30) ended in SIGNOFF
  FAIL with 31 checks passed (rebuilt, frozen, equivalence, RTL, timing,
  bench 32 of 32, coverage, DRC, gate simulation, mutants 93% and 90%
  with survivors 1, 29, 94 and 98, power 100.6 mW, IR 0.71% and record among
  them). Its one failure is `levels`: the partition's passing report is
  R27's, from before the 1.5 RTL, and the partition's run on the 1.5 RTL is
  not made.
* The partition's `--release` sign-off of release 1.5. The run of R30 was
  stopped after 103 minutes with 17 checks passed (lock, rebuilt, frozen,
  equivalence, timing, LVS and others), because the partition's and the
  top's RTL proofs together need more than the machine's 47 GB, and there
  was no time to make it again after the top's. The partition's layout,
  netlist and RTL are those that R27 signed off, and its bench passed 19 of
  19 on the 1.5 RTL (R30).
* Each partition keeps its receive-port hold buffers, the floor of a zero
  minimum input delay at the lane clock pin (964 a partition in 1.2, R16; not
  split again for 1.4 or 1.5); a minimum delay from the PHY would lower it (release
  notes, section Release 1.3).
* The `pt_in` paths keep about one hold cell a bit beyond func's own floor
  of 576 (801 in 1.3, R17; not split again for 1.4 or 1.5).
* CORECLK's latency is what the tree builder gives on each placement: six
  layouts of the 1.4 RTL gave 267.8 to 300.9 ps at SS (R20 record), and the
  1.5 top gave 290.9 ps, 7.1 ps under the published figure and within the
  8 ps that `make checks-top` allows (R29). A placement that moves it
  further means new published figures and a rebalance in the chip.
* A start of transmission needs each lane's write history: within 15 cycles
  of a lane's first write after reset or a down state, and after a lock
  drop until the next gap of each kind, the start floor takes both kinds of
  gap as standing high, so the start can come up to two words late. The
  lowest fill is then 3 or 4 instead of 2, and words take up to about 2.3
  cycles longer, still within 18 in every bench run (5 of 96 alignments of
  `rate_phases` at random phases, simulator runs of c3e9fc2).
* The random phase draws of `rate_phases` (`+phase_draw=N`) pass on the
  1.4 RTL as well; only its fixed table of phases, and the second part of
  `rate_skew_nominal`, fail there. `ready_skew_fast` asks for a removal at
  half the SKP sets or more; the 1.5 RTL removed a word at 14 of 20 sets,
  none in the first four while the fill climbs to the threshold (R30
  bench).
* The white-box probe judges every SKP decision against the lowest fill,
  but no run puts a SKP set inside the 16 cycles after a start or a
  removal, so the RTL's hold-offs could be shortened without a failing
  run.
* A run of 24-symbol SKP sets in every fourth set at 600 ppm with TX faster
  drains staging (0.75 words a set against 0.91 of drift); rate matching
  corrects one word a set, so only one missed addition at a time is
  covered (R20 record).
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
  In R27 (release 1.4) the partition's check passed with 96.7% of all and
  90% of the control mutants killed, its survivors 12, 102 and 103, and the
  top's with 90% and 100%, its survivors 5, 8 and 29; neither level's
  survivors were tried, the proofs not finished in 15 minutes. The
  partition's 102 and 103 are caught by `tests/block_aligner`. The top's 5
  can move the start of transmission by one cycle on lane 7, which the
  bench does not predict; 8 inverts bit 0 of the rate matcher's lowest
  fill, which by reading leaves every add and remove decision unchanged
  (not proved); 29 stops lane 8's write into a full RAM from dropping
  deskew lock, the case that the white-box run `full_write` makes but that
  was not run against it (runs record of R27).
* CI took 52 minutes on 8c2d873, against the 20-minute aim; since release
  1.5's tests the bench builds in about 31 minutes a build (R30's bench
  record runs), and CI of the release commit was not run here before it
  was submitted.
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

`make signoff` builds release 1.5 from committed files. It lays the
partition out from its synthesis to GDS and its routed views (`make
final-quad views-quad-routed`) and runs its own checks (`make checks-quad`),
lays the top out on the routed partition (`make QUAD_ROUTED=1 final-top
views-top`), runs the top's own checks (`make QUAD_ROUTED=1 checks-top`),
gathers the hand-off views (`make QUAD_ROUTED=1 handoff`), checks the
hand-off SDC (`make QUAD_ROUTED=1 checks-handoff-sdc`), builds release 1.3's
partition and top at their own commit as the start of the frozen checks
(`make frozen-start`, which exports 3c578ce into `build/release_1_3` and
runs that commit's make there), and signs off `signoff/lane_quad.toml` and
then `signoff/retimer_top_release.toml` with `--release`. Both frozen checks
keep ports, pins, pin order and outline against release 1.3;
`signoff/retimer_top.toml` signs off the top without it, as CI does. `make
QUAD_ROUTED=1 picture-top-hold` draws the routed top with its hold buffers
marked. Results go to `build/`.

The partition's functional ECO of release 1.2 and the rebuild of release
1.1 are no longer in the build, because the present RTL changed both
levels. Their files stay in the tree and run at commit 3c578ce: the patch
`eco/lane_down_1_1.patch`, `flow/lane_quad/eco.mk` with
`flow/lane_quad/eco_start.tcl` and `flow/lane_quad/5_eco.tcl`,
`scripts/eco_patch.py`, `scripts/eco_paths.tcl` and `scripts/check_start.py`.
To rebuild release 1.4, 1.3, 1.2 or 1.1, check out 72decc9, 3c578ce, f4fb3c1
or b8ec94c and run `make signoff` there.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`
with their versions, OpenROAD, OpenSTA, KLayout and Verilator, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Documents

* `doc/specification.rst`: the design, its floorplan, clocking and derived sizes
* `doc/interface.rst`: ports, registers, packets and the outcome where requests meet
* `doc/design_review.rst`: the review findings and the test or run that covers each
* `doc/integration.rst`: notes for chip integration
* `doc/release_notes.rst`: what each release from 1.0 to 1.5 signs off, what changed between them, and what stays open
* `runs/`: the runs table and a record of each run that decided something
