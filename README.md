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

The pictures are, from the left: the routed top of release 1.5 (run R31);
the same top with its hold buffers marked in green and the scan clock's own
buffers in yellow (R31, drawn by `make QUAD_ROUTED=1 picture-top-hold`);
and the routed and filled partition (R24, unchanged since), both drawn by
the final stages. In the top you see the west strip with the pass-through's second
stage gathered at the three channel mouths, the four partitions, the write
and read strip, the macro column and the east strip, where the `pt_in` paths
keep about one hold cell a bit.

## Targets and results

Release 1.5 is commit aabbf7a (top layout R31, sign-off R32). Its
partition is signed off with `--release`; the top's `--release` run had not
ended when this commit was submitted, so release 1.5 is not yet signed off
and has no tag. It mends
three rate-matching defects in one RTL change at the top (release notes,
section Release 1.5): the start of transmission takes the ready slot that
makes the lowest staging fill `SET_POINT` whatever the phases of the
crossing, the ready pattern and the gearbox gaps, a lane takes no deskew
marker until it knows the gap phases of its writes, so that a start soon
after a lock drop is not late, and SKP words are removed at a lowest fill
of 5, which a lasting TX ready skew of 2 words reaches. An EIEOS sequence
within about 90 cycles of a reset, a lock drop or a stall is now passed
over, and the link aligns on the next one. The partition does not change
(its layout is R24's); the top is laid out again on it (R31), with the west
and the write and read strips narrowed so that the east strip keeps under
62%, every pin at its release 1.3 shape, and a new CORECLK latency that the
integration notes publish. Sign-off run R32, in a checkout of the release commit's files on R31's
build: `signoff/lane_quad.toml --release` gave SIGNOFF PASS with 30 checks
and nothing pending, and `signoff/retimer_top_release.toml --release`,
started when it had passed, had passed 20 checks (lock 3 of 3, placement 4 of 4, grid 7 of 7, size 2 of 2, structure 6 of 6, rebuilt 17 of 17, design 14 of 14, crossings 6 of 6, parasitics 3 of 3, electrical 13 of 13, slack 36 of 36, frozen 4 of 4, corners 11 of 11, lvs 7 of 7, equiv 6 of 6, macros 11 of 11, exceptions 3 of 3, clocks 10 of 10, constrained 19 of 19 and sdc 37 of 37) when the submission
stopped it. No `make signoff` of the release commit from an empty build
folder was made. In the 1.5 column below, the layout
and timing figures are those of R31's layout and the bench, power and
sign-off figures are R32's.

Release 1.4 is commit 72decc9 (run R27, tag `v1.4` on c192681), release 1.3
commit 3c578ce (R19, tag `v1.3` on 72b85cf), release 1.2 commit f4fb3c1
(R14, tag `v1.2` on 633309d), release 1.1 commit b8ec94c (R13, tag `v1.1`
on c4c69f6) and release 1.0 commit 94fd0cf (R10, tag `v1.0` on 73ad218). A
copy of the repository may carry the branch without its tags, so the
commit hashes are what identify each release. The figures below name their
run. Cells are counted as the specification defines them (section Cell
counts), each level's own standard cells with taps, end caps, fill and
decap cells, macros and partitions left out.

| Target | Limit | 1.4 (R27, 72decc9) | 1.5 (R32, aabbf7a) |
|---|---|---|---|
| Forwarded words per microsecond, workload | >= 15,900 | 16,000 | 16,000 |
| Worst forwarding latency, zero skew, no SKP added | <= 18 CORECLK cycles | 15.62 first alignment, 16.65 over the bench's 24 alignments; 18.26 at the phases of `rate_phases` and 18.72 with independent gearbox gaps (1.4 RTL in the simulator) | 14.49 first alignment, 16.43 over 24 alignments at random phases, 16.72 over 9 alignments at chosen phases (`rate_phases`), 16.72 with independent gearbox gaps (`rate_skew_nominal`), 15.62 over 7 alignments with quick relocks (`quick_relock`) |
| SKP words changed at nominal rates | none | none in R27's bench | none in R32's bench |
| SKP removals, RX 600 ppm fast with 2 words of ready skew | a removal at most sets | none in 20 sets, then an overflow | 13 in 20 sets, no overflow (`ready_skew_fast`) |
| lane_quad cells | <= 48,000 | 12,483 synthesized, 15,183 routed | unchanged |
| retimer_top cells of its own | <= 36,000 | 29,753 synthesized, 43,473 routed | 32,709 synthesized, 47,462 routed |
| Die outline, lane_quad and retimer_top | <= 5,090 and 41,100 um2 | 5,085 and 41,092 um2 | 5,085 and 41,092 um2 |
| lane_quad sign-off | SIGNOFF PASS | PASS with --release, 30 checks | PASS with --release, 30 checks (R32) |
| retimer_top sign-off | SIGNOFF PASS | PASS with --release, 32 checks | not finished: 20 checks passed when stopped (R32) |
| lane_quad setup and hold slack | >= 0 | +34.5, +6.3 ps | +34.5, +6.3 ps (R24's layout) |
| retimer_top setup and hold slack | >= 0 | +34.0, +0.05 ps | +26.2, +7.5 ps |
| Flat timing, both levels, both modes, SS/TT/FF | >= 0 | +29.7 ps setup (func SS), +9.0 ps hold (FF) | +23.7 ps setup (func SS), +8.0 ps hold (FF) |
| lane_quad starting utilization after the scan swap | 58%, within 0.5 points | 58.485% | 58.485% |
| Top strips after placement | <= 62% each | east 61.2% | west 36.7%, write and read 35.9%, east 60.2% |
| lane_quad hold buffers | <= 8% of cell area | 3.22% (1,115) | 3.22% (1,115) |
| retimer_top hold buffers | <= 10%, target 2.4% of cell area | 1.50% (1,551) | 1.80% (1,879) |
| CORECLK mean arrival at the top's registers, SS/TT/FF | within 8 ps of the published figures, for 1.5 270/204/168 ps | 298.0/222.7/181.2 ps | 269.6/204.1/167.7 ps, published for 1.5 |
| CORECLK skew and insertion across the levels, macro pins counted | 100 / 600 ps | 74.5 / 366.1 ps (SS) | 57.6 / 343.0 ps (SS) |
| RXCLK skew and insertion across the levels | 80 / 350 ps | 10.3 / 198.8 ps (SS) | 10.3 / 198.6 ps (SS) |
| Scan chain length | <= 250 flops | 210 and 236 | 210 and 247 |
| Static IR drop, partition and top | <= 1% and 2% | 0.25/0.29% and 0.69/0.61% | 0.29% at worst (R32) and the top not finished (0.71% at worst in R30 on R29's top) |
| Power at the workload, block | none | 99.5 mW | about 100.0 mW: 67.3 mW from R32's figure run, which counted each partition by its Liberty alone, and 4 x 8.17 mW of the partition's run |
| CI from an empty build folder | 20 min aim | 52 min (on 8c2d873) | not measured before submission |

The top's own cells grew by the start floor logic of `deskew_control` (a
write delay line, two tracking bits, two bits that say whether each is
known and a settle count for each lane, a floor register for each lane, and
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
574c343) and the rate-matching fixes of release 1.5 (4785c69, c3e9fc2 and
6c7753f), each with a bench run that fails on the RTL before it.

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
* Release 1.5's rate-matching fixes (design review, DR-34 to DR-36): the
  start of transmission at the ready slot that makes the lowest staging fill
  `SET_POINT` (2) at every phase of the crossing, the ready pattern and the
  gearbox gaps, however soon the start follows a lock drop, and removal at
  a lowest fill of 5, which a lasting 2-word TX ready skew reaches. The
  bench runs `rate_phases`, `rate_skew_nominal` and `ready_skew_fast` fail
  on the 1.4 RTL, `quick_relock` fails on the RTL of R29, and all four pass
  on 1.5 (seeds 1 to 8 in the simulator, and the bench of R32). The
  white-box probe finds a lowest fill of exactly 2 after every start it
  follows (18 spans in four runs).
* The top laid out again for it (R31), on the partition of R24, with the
  top's own checks 19 of 19 and the same abstract, ports, pins, pin order
  and outline as release 1.3. Each deskew macro's clock buffer hangs on a
  tree net chosen by its arrival (a3dc855), since a leaf that fed clock
  gates put one macro 130 ps ahead in the first tree of R31.
* The partition's `--release` sign-off of release 1.5: SIGNOFF PASS with
  30 checks and nothing pending (R32), with the bench of 19 of 19 runs on
  the 1.5 RTL, mutants 96.7% of all and 90% of control killed (survivors
  12, 102 and 103, as in R27), frozen 4 of 4 against release 1.3, rebuilt
  15 of 15 and record 17 of 17. Its layout is R24's.

Open:

* The top's `--release` sign-off of release 1.5. Run R32 started it when
  the partition's had passed, and had passed 20 checks (lock 3 of 3, placement 4 of 4, grid 7 of 7, size 2 of 2, structure 6 of 6, rebuilt 17 of 17, design 14 of 14, crossings 6 of 6, parasitics 3 of 3, electrical 13 of 13, slack 36 of 36, frozen 4 of 4, corners 11 of 11, lvs 7 of 7, equiv 6 of 6, macros 11 of 11, exceptions 3 of 3, clocks 10 of 10, constrained 19 of 19 and sdc 37 of 37) when the submission
  stopped it. The rest of its checks, and `levels` against the partition's
  passing report of R32, are the next work; the run takes about two hours
  alone (7,510 s in R30).
* Each partition keeps its receive-port hold buffers, the floor of a zero
  minimum input delay at the lane clock pin (964 a partition in 1.2, R16; not
  split again for 1.4 or 1.5); a minimum delay from the PHY would lower it (release
  notes, section Release 1.3).
* The `pt_in` paths keep about one hold cell a bit beyond func's own floor
  of 576 (801 in 1.3, R17; not split again for 1.4 or 1.5).
* CORECLK's latency is what the tree builder gives on each placement: six
  layouts of the 1.4 RTL gave 267.8 to 300.9 ps at SS (R20 record), the
  first 1.5 top 290.9 ps (R29) and the top of R31 269.6 ps, 28.4 ps under
  the figure published for 1.4. Release 1.5 publishes 270, 204 and 168 ps,
  and the chip must rebalance CORECLK to this block against them
  (integration notes, section Clock latency to match).
* An EIEOS sequence within about 90 cycles of a reset, a lock drop or a
  stall of three cycles is passed over, so after power-up, a core reset, a
  lane restart or a quick relock the link can align one sequence later
  than release 1.4 did. The bench's core-reset check now expects the
  sequence after the one that the restarted lane sends 4 to 7 words after
  its first write, so it no longer shows at the ports that this first
  sequence was kept (`tests/lane_restart` checks the discard window at the
  partition); `eieos32` expects the second sequence, and the lock on the
  very first EIEOS is shown only by the white-box lane-words run. The
  review cases now send an EIEOS sequence every 64 blocks.
* A stall of a lane's writes or of lane 8's readies between that lane's
  marker and the start leaves its gap kinds unknown, taken as standing
  high, and that start can come up to two words late; no bench run makes
  such a stall.
* `quick_relock` catches a late start by comparing a quick relock with an
  ordinary one at the same phases: in this bench the late start of R29's
  RTL stayed within the 18-cycle bound (17.39 cycles at worst, and 17.00
  over 5,540 realignments at random phases in the simulator), so the bound
  alone does not catch it here.
* The random phase draws of `rate_phases` (`+phase_draw=N`) pass on the
  1.4 RTL as well; only its fixed table of phases, and the second part of
  `rate_skew_nominal`, fail there. `ready_skew_fast` asks for a removal at
  half the SKP sets or more; the 1.5 RTL removed a word at 13 of 20 sets,
  none in the first four while the fill climbs to the threshold (R32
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
* CI took 52 minutes on 8c2d873, against the 20-minute aim, and 108
  minutes on 0ed7090; the bench now builds in about 31 minutes, and its
  record runs on 6c7753f's RTL took 42 minutes each (R32). CI of the
  release commit was not run here before it was submitted.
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
