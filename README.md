# Meadowfoam-DMS

Meadowfoam-DMS is the RGBW demosaic of a dual-conversion-gain automotive HDR
sensor (1,920 x 1,280 at 60 frames/s). It merges the high- and low-gain
samples into one 16-bit linear value, interpolates white at every site along
the direction of least change, and reconstructs R, G and B from the ratio of
nearby color and white sums. Two pixels a clock enter on a 48-bit AXI4-Stream
and leave on a 96-bit AXI4-Stream at 115 MHz. The block is one flat macro in
IHP SG13G2 with ten 512 x 64 single-port SRAMs as line buffers, an AXI4-Lite
register file, March C- memory BIST, an IEEE 1149.1 TAP and full scan.

![Routed layout](runs/release_1_3_r11/layout.png)

The picture shows the routed layout of run R11, the release run of release
1.3, which runs R12 and R13 drew again for releases 1.3.1 and 1.3.2: the SRAM column on the east edge in five facing pairs, the channel
cells between them, and the logic band to the west in data-flow order (gain
merge at the top, white reconstruction, color reconstruction, and the
register file, TAP and MBIST along the south edge). Release 1.2's layout is
in [its record's picture](runs/release_1_2_r10/layout.png).

## Status

Release 1.3.2 is signed off on run R13, made at commit `225df79`, and the
commits after it change the README and run records only. It corrects two
comments of release 1.3.1, in `scripts/typical_extract.tcl` and
`scripts/typical_parasitics.tcl`, which now name the reader of the typical
parasitics and the reason for the session's divider, and its layout is
release 1.3's: run R13, `make signoff` from a clean checkout with a build
folder that started empty, drew every database of runs R11 and R12 bit for
bit and a GDS equal to theirs with the writer's dates set to zero, and the
sign-off command recorded the same figures. It gave `SIGNOFF PASS
meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`, and `signoff run signoff/meadowfoam.toml --release` on its build
folder gave `SIGNOFF PASS meadowfoam: 30 passed; not applicable: frozen,
rebuilt, levels, faults`. The own scripts beside it gave 54 of 54 verdicts
PASS, each figure equal to run R12's, and `make signoff` ended with exit
status 0. CI (`.ci/run` from a clean clone with an empty HOME) passed at
`225df79` in 656 s beside run R13's placement and tree stages. The figures
below are run R11's unless a row names run R12 or R13 (Run R13 record, in
`runs/release_1_3_2_r13/record.rst`).

Release 1.3.1 is signed off on run R12, made at commit `8ca9b16`. The
commits after it up to `f10e97a` change the README only. It corrects release 1.3's documents and one comment, and its layout is release
1.3's: run R12 drew every database of run R11 bit for bit and gave the same
verdicts (Run R12 record, in `runs/release_1_3_1_r12/record.rst`). The
interface now states when the hold for a new line length or frame height
lowers `s_axis_tready` and that a `START` on the first two `clk` edges
after the release of `rst_n` may be ignored or start its run a clock late,
and the specification's power, drop and current-density figures are
release 1.3's.

Release 1.3 is signed off on run R11, made at commit `d3c1eb1`. The
commits after it up to `4820f75` change documents, records, the pending
list and the expected output of one fault target only. It is a new layout on all layers with release
1.2's function, with the line buffers holding one line a macro, and with the
MBIST handshake mended so that a TAP request that was served starts no
second run at a release of `rst_n`. Its release run, R11, is `make signoff`
from a clean checkout with a build folder that started empty, on the
machine's 15 cores. The clone was made at `318643b`, where synthesis, the
floorplan and the power grid ran, and was pulled to each later commit that
changed a stage's input. Every stage from global placement on ran at
`8c3abbf`, whose change of scan stitching reran placement and everything
after it (trials A4 and A5 had run in the same folder before). `make
signoff` at `d3c1eb1`, whose commits after `8c3abbf` change no stage input,
found every stage's stamp current and gave `SIGNOFF
PASS meadowfoam: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`. `signoff run signoff/meadowfoam.toml --release` on its build folder
gave `SIGNOFF PASS meadowfoam: 30 passed; not applicable: frozen, rebuilt,
levels, faults`. The own scripts beside it gave 53 of 54 verdicts PASS. The
fault target of the floorplan check (`check-scan-floorplan-fault`) failed
on its own expectation: its copy with `IN_STALL` off its chain failed the
floorplan check as it must, but with two failures where the target expected
one, since chain 0 now holds 1,071 registers and the copy also leaves the
chains unbalanced. The expectation is corrected after the run, and the
target, run again alone on run R11's database, passes. `make signoff`
therefore ended with exit status 2. Every other own check passes, the scan
shift with both offsets of `tck` and the MBIST on the final netlist among
them (Run R11 record, in
`runs/release_1_3_r11/record.rst`). Its `ID` and IDCODE are release 1.2's, so software
cannot tell the two apart.

Release 1.2 is commit `cba0cb3`, signed off on run R10, and its figures
below come from that run. Its release run, R10, is `make signoff` once
from a clean clone of that commit with an empty build folder, on the
machine's 15 cores, which started with nothing of earlier runs at hand.
It rebuilt release 1.1's base to run R7's SHA-256 prefixes up to
`6_final.odb`, wrote trial M3's `7_1_metal.odb` (`343b5e2a79b5068e`) and
the same database a second time, and gave `SIGNOFF PASS meadowfoam: 30
passed; not applicable: rebuilt, levels, faults, record` with `frozen`,
`equiv` and `rtl` passing. `signoff run signoff/meadowfoam.toml
--release` on its build folder, once the recorded run had ended, gave
`SIGNOFF PASS meadowfoam: 31 passed; not applicable: rebuilt, levels,
faults`. Every own check passes but the listed scan shift with `tck` half
a period late, as in release 1.1 (Run R10 record, in
`runs/release_1_2_r10/record.rst`). The release 1.2 candidate `a746c0d`
holds the same flow; the commits after it change documents only. Its
first release run, R9, wrote the same databases, but its recorded
sign-off run was killed for memory beside a second one, so it gave no
verdict of its own. Table 1 gives release 1.2's figures beside releases
1.0 and 1.1.

Release 1.1 is commit `6c372b0`, signed off on run R7. Its release run,
R7, is `make signoff` once from a clean clone of that commit with an empty
build folder, on the machine's 15 cores (a CI check ran beside its first
11 minutes). It gave `SIGNOFF PASS meadowfoam: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`, and `signoff run
signoff/meadowfoam.toml --release` on its build folder gave `SIGNOFF PASS
meadowfoam: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
Every own check passes but the listed scan shift with `tck` half a period
late (Run R7 record, in `runs/release_1_1_r7/record.rst`). Release 1.0
(commit `5f46f53`, run R5) stays as it was signed off. Run R8 rebuilt
release 1.1 on another machine to the same databases and the same verdict
(section Repeatability).

Release 1.1's first release run, R6 at commit `3355419`, failed the slack
check (`func` setup -0.138 ns at the slow corner) and the electrical check
(one BIST command net at 2.714 ns of slew against 2.507). Commit `6c372b0`
adds the stage `5_7_fix` and a third design-rule pass, `5_8_touch`, for
both (specification, section 5.5), and run R7 drew run R6's databases bit
for bit up to `5_6_touch.odb` before them.

Release 1.0 does not rebuild to a pass everywhere. A rebuild of commit
`c5bb2da` (documents only after `5f46f53`), `make signoff` once from a clean
clone with an empty build folder on another machine of the same kind (15
cores), gave `SIGNOFF FAIL meadowfoam (not signed off): 28 passed; failed:
electrical`. Its tree stage mirrored 28,998 cells and drew another layout,
whose output `A_DOUT[30]` of `u_merged_linebuf/u_upper_even/u_sram/u_macro`
loads 64.19 fF against the limit of 64 fF in all three modes, 0.19 fF over.
Its databases equal run R5's up to detailed placement (`3_2_detail.odb`
SHA-256 prefix `896a96d7278bb6c2`) and differ from the tree stage on
(`4_cts.odb` `0009e95306734341` there, `4535d3cf3be77824` in run R5;
run R5's `6_final.odb` is `167c13f14f9431f9`). Release 1.0 is therefore
signed off on run R5's machine and layout only. Release 1.1 addresses
both causes: the tree stage repeats (section Repeatability), and the repair
rounds repair to 90% of each slew and capacitance limit, every SRAM output
included. On run R7 no slew or capacitance pin is over that margin after
the last round.

Table 1 compares the release runs. Figures come from the sign-off
command and the own checks of each run unless the row names another run.

| Target | Specification | Release 1.0, run R5 | Release 1.1, run R7 | Release 1.2, run R10 | Release 1.3, run R11 |
|---|---|---|---|---| --- |
| Throughput | 2 pixels a clock | 2.0 | 2.0 | 2.0 | 2.0 |
| Latency beyond four line times | at most 40 clocks, same every frame | 31 clocks | 31 clocks | 31 clocks | 31 clocks |
| Color reconstruction, window to RGB | at most 12 clocks | 11 clocks | 11 clocks | 11 clocks | 11 clocks |
| Testbench runs on RTL | all pass | 14 of 14 | 14 of 14 (the locked testbench) | 15 of 15 (`in_stall` added) | 15 of 15 (the locked testbench) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 (same survivors) | 28 of 30, 19 of 20 (same survivors) | 29 of 30, 19 of 20 |
| Line and branch coverage | 90% | 98.5%, 96.1% | 98.5%, 96.1% | 98.5%, 96.1% | 98.5%, 96.1% |
| Clock gates in series | at most one (this release) | two, 1,846 registers | one, no register behind two | one (release 1.1's layout) | one |
| Logic cells after synthesis | about 50,000 (ceiling 64,000) | 53,717 | 53,860 (+143, ABC's mapping of the untouched datapath) | release 1.1's 53,860 in the layout; 53,887 for the changed RTL alone (`make rtl-synth`, the reference of `equiv`) | 54,256 (line buffers one line a macro, `IN_STALL` and the handshake's pending flag) |
| Spare cells | about 2% of the logic cells | none | 1,120 in 80 clusters, with 400 tie cells | 36 of the 1,120 used, in 13 of the 80 clusters | 1,120 in 80 clusters, with 400 tie cells, all unused |
| Placed cells, utilization | 53% at floorplan | 62,210, 56.3% | 64,309, 57.0% (spare and tie cells 1,520 and 0.48 points) | release 1.1's: no cell added, removed, moved or resized | 64,202, 57% |
| Global route overflow, router violations | none | 0, 0 | 0, 0 | 0, 0 (69 changed nets) | 0, 0 |
| DRC and LVS | no marker, no mismatch | clean, match | clean, match | clean, match | clean, match |
| Setup, slow corner, `func` / `bist` / `shift` | not negative | +0.153 / +0.165 / +0.349 ns | +0.231 / +0.339 / +0.336 ns | +0.231 / +0.339 / +0.336 ns, the same paths | +0.349 / +0.378 / +0.880 ns |
| Hold, fast corner, `func` / `bist` / `shift` | not negative | +0.023 / +0.023 / +0.039 ns | +0.050 / +0.053 / +0.050 ns | +0.050 / +0.053 / +0.050 ns, the same paths; through the change +0.088 / +0.077 ns | +0.051 / +0.051 / +0.051 ns |
| Hold, typical and slow corners, `func` | not negative | +0.070, +0.126 ns | +0.100, +0.181 ns | +0.100, +0.181 ns | +0.104, +0.208 ns |
| Slew, capacitance, fanout | within the Liberty and SDC limits; 90% of slew and capacitance (this release) | met; closest 2.476 ns of 2.507 and 63.82 fF of 64 | met, and no pin over 90% of its limit in the flow's view after the last round: closest slew 0.526 ns of 0.595 at an SRAM input (margin 0.536), closest capacitance 56.8 fF of 64 at an SRAM output (margin 57.6) | met, and the same closest pins (0.526 ns of 0.595, 56.8 fF of 64) | met, and no pin over 90% of its limit in the flow's view: closest slew 0.521 ns of 0.595 at an SRAM BIST input, closest capacitance 56.4 fF of 64 at an SRAM output |
| Clock-pin slew, typical corner | at most 150 ps | 83.6 ps | 99.4 ps | 99.4 ps | 56.2 ps |
| `clk` insertion and skew, slow corner (own clock report) | 2.5 and 0.4 ns (aim) | 3.333 and 0.542 ns | 3.445 and 0.781 ns, **aim not met** (0.497 ns in run R6's tree without the later capture clocks) | 3.445 and 0.781 ns, **aim not met** | 2.473 and 0.370 ns, aim met |
| Clock tree power, typical corner, workload | falls (this release) | 27.73 mW | 26.37 mW | 26.37 mW | 33.88 mW on extracted parasitics (the placement estimate read 26.37 mW for release 1.2) |
| Peak power, typical corner | (plan: 136 mW) | 195.06 mW workload, 143.35 mW MBIST | 194.22 mW workload, 141.88 mW MBIST | 194.23 mW workload, 141.89 mW MBIST | 174.33 mW workload, 146.87 mW MBIST, on extracted parasitics (release 1.2's method, wires estimated from placement, is not run) |
| Power on the sign-off basis | | 180.53 mW, clock 34.38 mW | 179.89 mW, clock 33.30 mW | 179.91 mW, clock 33.30 mW | 148.16 mW |
| Static drop at 1.25 times peak, workload | 24 mV a rail | 10.24 mV VDD, 11.41 mV VSS | 10.40 mV VDD, 11.43 mV VSS | 10.40 mV VDD, 11.43 mV VSS | 10.40 mV VDD, 11.44 mV VSS (extracted parasitics) |
| Static drop at 1.25 times peak, MBIST | 24 mV a rail | 6.21, 6.96 mV | 6.09, 6.81 mV | 6.09, 6.82 mV | 6.59, 7.47 mV (extracted parasitics) |
| Static drop at the workload's power | locked limit 1.6% | 9.01 mV (0.75%) | 9.07 mV (0.76%) | 9.08 mV (0.76%) | 8.54 mV (0.71%) |
| Highest current density, workload (VDD / VSS) | under 70% of the DC limit | Metal1 67.2% / 55.9% | Metal1 65.0% / 59.7% | Metal1 65.0% / 59.8% | Metal1 53.5% / 53.9% (extracted parasitics) |
| Clock pair window (`axil_aclk` lag / lead, worst corner) | at least 0.25 ns each way (this release) | 0.138 / 0.326 ns | 0.350 / 0.353 ns (fast corner; 0.649 / 1.081 ns slow, 0.572 / 0.608 ns typical) | 0.352 / 0.353 ns (fast corner; 0.640 / 1.081 ns slow, 0.575 / 0.608 ns typical) | 0.337 / 0.403 ns (fast corner; 0.753 / 1.098 ns slow, 0.544 / 0.636 ns typical) |
| Current through one supply tap, 1.25 times peak | (integration notes, section 4) | 63.71 mA VDD, 66.19 mA VSS | 63.24 mA VDD, 65.97 mA VSS | 63.24 mA VDD, 65.98 mA VSS | 57.16 mA VDD, 58.96 mA VSS (extracted parasitics) |
| Metal density, routed GDS | kit's maximums | not measured | every maximum met; Metal5 54.03%, worst window 72.45%; Metal1 to Metal4 under their minimums even after the kit's fill | as release 1.1's within 0.04 points; with the block's own fill every minimum and maximum met (closest Metal3, 40.21% block, 30.68% least window) | every maximum met; Metal5 53.98%, worst window 71.76%; Metal1 to Metal4 under their minimums even after the kit's fill, as before |
| Scan shift through eight chains | pass | pass | pass, spare flip-flops off the chains | pass; the two flip-flops of the change off the chains | pass, with both offsets of `tck`; spare flip-flops off the chains |
| MBIST on the final netlist | pass on every macro | pass | pass | pass; register tests on the final netlist pass | pass on all ten macros; register tests on the final netlist pass |
| Gate equivalence against release 1.0 | proved (this release) | | proved for all three units; a copy with the unit enable dropped fails | proved, as release 1.1 | proved for all three units; a copy with the unit enable dropped fails |
| CI (`make ci`, clean clone, empty HOME) | under 20 minutes | 442 s at `964d380`; 385 s at `5f46f53` on run R8's machine, idle | 423 s at `f9bd840` on run R8's machine, idle (641 s at `6c372b0` beside run R7's first stages, 480 s at `ed5e40b` beside run R8's) | 705 s at `a746c0d` beside run R9's first stages; 577 s at `cba0cb3` | 1,216 s at `d3c1eb1` beside run R11's sign-off run and own checks |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed (`frozen` on release 1.1's base); `--release` SIGNOFF PASS, 31 passed | SIGNOFF PASS, 29 passed (record not applicable: the first recorded run of this layout); `--release` SIGNOFF PASS, 30 passed |

Figures that got worse in release 1.1, with their cause:

- Setup in `shift` at the slow corner, +0.336 against +0.349 ns. The path
  runs from the `scan_in[0]` port to the TAP's falling-edge `tdo`
  flip-flop, and its port budget counts from a register's clock pin of the
  new tree. The fix stage aims at +0.36 ns in the flow's view, which reads
  that path 0.10 ns better than the sign-off command, since the repair
  rounds keep the later of a port's two reference pins (Run R7 record,
  section 2).
- Synthesis gives 143 more cells (+0.27%) in logic that the change does not
  touch. Placed cells and utilization grow by the spare and tie cells, the
  extra hold buffers of the stricter repair, and the fix stage's 99 cells.
- Clock-pin slew rose from 83.6 to 99.4 ps, within its limit, and the `clk`
  insertion delay from 3.333 to 3.445 ns. The `clk` skew among the
  registers rose from 0.542 to 0.781 ns at the slow corner, because the fix
  stage clocks 65 capture registers up to 0.37 ns later on purpose; the
  tree without them (run R6) had 0.497 ns. The same stage clocks the TAP's
  `tdo` flip-flop 0.10 ns later, so the `tck` spread rose from 0.041 to
  0.177 ns.
- The drop at 1.25 times the workload peak rose by 0.16 mV on `VDD` and
  0.02 mV on `VSS`, the drop at the workload's power by 0.06 mV, and the
  densest `VSS` Metal1 segment from 55.9% to 59.7% of its limit, on the new
  placement. None was analysed further.
- CI took 423 s at `f9bd840` against 385 s at release 1.0's commit, both
  on run R8's machine with nothing else running (+38 s, +10%). The gate
  proof and its damaged copy run as a fourth lane (116 s and 103 s) beside
  the flow, whose steps to placement, the spare cell stage now among them,
  took 352 s against 311 s. Beside the release runs' first stages CI took
  641 s at `6c372b0` (run R7) and 480 s at `ed5e40b` (run R8).

Figures that moved in release 1.2, with their cause (Run R10 record,
section 3): the wire length grows by 6,571 um and the timed endpoints by
12 with the changed nets and the two flip-flops of the change; peak power
rises by 0.01 mW at the workload and MBIST peaks and by 0.02 mW on the
sign-off basis, the changed nets' switching; the MBIST drop on `VSS` and
the drop at the workload's power rise by 0.01 mV, the densest `VSS`
Metal1 segment from 59.7% to 59.8% of its limit and the largest `VSS` tap
current by 0.01 mA. The slow corner's clock pair lag falls by 9 ps on the
path into `u_stream_in/input_data[31]`, whose `tvalid` input now carries
the stall term's wire, and the fast corner's rises by 2 ps. Slack is
release 1.1's on the same paths in every mode and corner.

## Release 1.3

Release 1.3 is a new base on all layers with release 1.2's function, and
its job was power: the workload peak at the typical corner was to fall from
194.23 mW to 170 mW or less, with every other target kept (architecture,
section 12). Run W1 split release 1.2's workload peak by unit and class
(`make power-split`, Run W1 record): the ten macros take 88.0 mW, 46.0 mW
of it in five writes a clock, the registers' clock pins 34.9 mW and the
clock network 24.9 mW. The specification's power budget (section 8.5)
comes from it. Release 1.3 holds:

- Line buffers hold one line a macro (specification, section 4.1): two
  beats a word, line L in slot L mod N from a line count of its own, five
  reads and two writes a clock, an address for each macro, and the half
  word of an odd-beat line written on the first free clock. The tail
  registers go. The locked testbench passes all ten runs with the same
  latency (31 clocks beyond four line times) and throughput (2.0 pixels a
  clock). Coverage is 98.5% of lines and 96.1% of branches, and the
  mutants 29 of 30 and 19 of 20, by the sign-off command's `design`,
  `bench`, `coverage` and `mutants` checks at `b503ecd`. A unit testbench
  of the three buffers (`make check-linebuf`, five runs) covers review
  findings PR-1 and PR-2, and fails on a copy that takes the slot from the
  row counter and on one with an address shared by a buffer's macros
  (`make check-linebuf-fault`).
- The layout is synthesized from the current RTL, so the `IN_STALL`
  flip-flops are on the scan chains (8 chains of 1,070 on trial A1's
  netlist). Two latches on the TAP's `tck` hold `scan_in[0]` and
  `scan_enable` for the falling-edge flip-flop that heads chain 0, and
  `shift` times `scan_enable`, so the shift passes with `tck` half a period
  late (trials H1 to H3, placed layout only).
- The tree stage places each clock gate at its registers with a leaf of
  its own, under a trunk and two spines of its own (trials N1 to N6).
- Detailed placement mirrors cells by the tree stage's repeatable flip, and
  moves every region member wholly inside its region before legalization
  (trial Q1: the first legalization had scattered gain merge and doubled
  the wire length on the new RTL).
- The repair rounds see the fast corner at 0.88 of nominal capacitance
  (`make adjust-rc-report`: 0.8800 on all nets of release 1.1's final
  database, against 0.7857 before), time each mode at each corner from its
  own files, and repair before detailed routing. One ECO stage and one
  design-rule pass follow the route (`5_3_eco`, `5_4_drc`); the six
  post-route stages and the metal-change stages of release 1.2 are gone
  from the chain.
- The MBIST handshake keeps a served TAP request served across `rst_n`
  (review finding RV-17). The request synchronizer, the acknowledge and a
  pending flag on `clk` are reset by `trst_n` alone, the acknowledge follows
  the request, and the flag carries a rising request to the next clock out
  of core reset. `make check-tap-reset` passes its eight cases, and fails on
  the handshake as it was and on an acknowledge held through the reset.
- Every SPEF that the project writes declares the divider `|` and escapes
  each slash in a name, and every session that reads one stops on a reader
  warning or a loaded driver left without parasitics (RV-18). The repair
  after routing had read the tree's 1,095 buffer nets without wire (Trials
  A3 to A5 record, section 3).
- The power checks read a nominal extraction of the routed database
  (RV-19, Run W2 record).
- Scan stitching keeps a synchronizer's first stage off the end of each
  clock's run in a chain, where it would drive a lockup latch.
- The block's fill adds Activ (review finding RV-14), outside the release
  chain: `make metal-fill`
  swaps filler cells for the kit's decap cells in a copy of the database up
  to 36% Activ and draws Activ fill beside the metal fill, kept 2 um from
  clock wires. On release 1.2's layout (trials D1 to D5) the kit's DRC on
  the filled GDS reports neither AFil.g nor any fill rule (Activ 36.00%),
  the sign-off command's DRC, with the kit's extra rules, and LVS pass on
  the filled GDS and database, and the grounded-fill estimate keeps every
  mode's fast-corner hold within 1 ps of its unfilled figure.

Trial A1 ran `make groute` on `d6bfdf8` from an empty build folder (Trial
A1 record). Table 2 gives its figures beside release 1.1's base, which
release 1.2 keeps.

| Figure | Release 1.1 base (run R10) | Trial A1 |
|---|---|---|
| Cells after synthesis | 53,860 | 54,249 |
| Scan flip-flops | 8,814 | 8,560 |
| `clk` insertion and skew, slow, at global route (own clock report) | 3.444 and 0.504 ns | 2.446 and 0.384 ns |
| Global route overflow, wire length | 0, 5,519,700 um | 0, 5,624,820 um |
| Setup and hold after repair at global route (flow) | -0.576 and -0.047 ns | -0.448 and -0.013 ns |
| Workload peak, typical corner | 194.23 mW | 168.17 mW (macro writes 18.41 mW, clock network 27.54 mW) |
| MBIST peak, typical corner | 141.89 mW | 141.87 mW |

The power figures of trial A1 rest on its global-route database, before the
repair after routing and its hold buffers, and leave 1.83 mW to the limit.
Trial A1's stages after the tree were release 1.1's. Trial A2 ran the new
repair chain from trial A1's tree (Trial A2 record): after repair at global
route the flow reads setup +0.315 ns in `func` and `bist` and +0.821 ns in
`shift` at the slow corner, hold +0.050 ns at the fast corner in every mode,
and no slew or capacitance pin over 90% of its limit, and detailed routing
ended with no violation. Its workload peak is 168.38 mW and its MBIST peak
141.89 mW on the global-route database. Its ECO stage, on the routed
database's own extraction, ended with setup +0.322 ns (`func`), +1.028 ns
(`shift`) and +0.363 ns (`bist`), hold +0.048 ns at the fast corner, no
router or antenna violation, and 17 capture flip-flop outputs of the
merged and white macros over the design-rule margin, one over its limit.
Its design-rule pass brought hold to +0.050 ns in every mode but left 14
pins over the margin, the worst capture output at 0.3757 pF against its
limit of 0.30 pF. The sign-off command had not run on release 1.3 at
that point.

From commit `8833104` the power checks read the routed database's own
nominal extraction instead of wires estimated from placement (Run W2
record). The estimate put long nets about 25% light, most of all the clock
network. Run W2 measured a final database of release 1.3, built from
`5510029`, both ways, and Table 3 gives the figures. The drop passes, but
on the extraction the workload peak misses the release's 170 mW, and on
both bases one VSS followpin of the band misses the current-density bar.
Run R11's layout meets it (Table 1).

| Figure at the typical corner | Estimated wires | Extracted parasitics |
|---|---|---|
| Workload peak, clock network | 168.32 mW, 26.80 mW | 175.08 mW, 33.06 mW |
| MBIST peak, clock network | 141.89 mW, 21.98 mW | 147.01 mW, 26.95 mW |
| Worst drop at 1.25 times peak, workload (VDD / VSS) | 9.91 / 10.94 mV | 10.42 / 11.51 mV |
| Worst drop at 1.25 times peak, MBIST (VDD / VSS) | 6.15 / 6.99 mV | 6.57 / 7.43 mV |
| Highest Metal1 density, workload (VDD / VSS), bar 70% | 57.9% / **78.9%** | 61.2% / **83.3%** at x 829.48, y 1,988.28 um |
| Largest tap current at 1.25 times the workload peak | 56.80 mA | 59.20 mA (`VSS`, three quarters) |

Run R11 is release 1.3's release run (Run R11 record). Against release 1.2
(run R10) it reads setup +0.349 / +0.378 / +0.880 ns in `func` / `bist` /
`shift` at the slow corner and hold +0.051 ns at the fast corner in every
mode, by the sign-off command, and no slew or capacitance pin over 90% of
its limit. The `clk` tree has 2.473 ns of insertion delay and 0.370 ns of
skew among the registers at the slow corner (own clock report), inside the
aim of 2.5 and 0.4 ns, with no delay cell added on a clock pin after
routing. The sign-off command's power is 148.16 mW against 179.91 mW. The
project's power check, now on extracted parasitics, gives 174.33 mW for the
workload and 146.87 mW for MBIST. The workload figure misses the release's
aim of 170 mW, by 4.33 mW on this basis (Run W2 record compares the two
bases). The drop at 1.25 times peak is 11.44 mV at most and the densest
Metal1 segment carries 53.9% of its DC limit. Trials A3 to A5 (Trials A3 to
A5 record) found why capture outputs of the merged odd pair stayed over
their capacitance limit after both repair passes (their antenna diodes
stayed on the flip-flop's net), that the repair after routing read the
tree's buffer nets without wire, and the two crossing faults that the
sign-off command found on trial A5.

Figures that got worse in release 1.3, with their cause where it is known:
the fast corner's clock pair lag falls from 0.352 to 0.337 ns, still over
the 0.25 ns it must allow, at `u_axil_regs/s_axil_rdata[22]` on the new
layout (not analysed further); the largest tap current and the drops are
now computed on extracted parasitics, which read about 4% more current than
release 1.2's placement estimate (Run W2 record), so the workload drop on
`VSS` is 0.01 mV above release 1.2's; CI took 1,216 s at `d3c1eb1` beside
run R11's own checks, against 577 s at `cba0cb3`, with three more steps
(the TAP reset testbench) and a loaded machine, and was not timed idle.

## Release 1.2

Release 1.2 is the first metal revision: a change of function made with the
spare cells, in Metal1 to Metal5 and Via1 to Via4 alone, on release 1.1's
layout (specification, section 7.7). Everything below Metal1 and the grid's
top layers stay release 1.1's.

- `STATUS` bit 4, `IN_STALL`, is set on every `clk` edge at which
  `s_axis_tvalid` is high and `s_axis_tready` low, and cleared by writing
  1 under the rules of the other four flags. `ID` reads `0x4D460101`, and
  its low byte counts metal revisions (interface description, section 2).
  Ports, pins, the other registers, the pixel function and the modes are
  unchanged.
- The RTL carries the change, so that the next all-layer release builds
  it. At `cba0cb3` the layout chain up to `6_final` synthesizes release 1.1's RTL,
  which `flow/base/rtl_1_1.patch` recovers from the current RTL (`make
  base-patch` writes the patch and its hash list from the history), and
  `scripts/base_check` holds the base databases to run R7's SHA-256
  prefixes before the change is applied.
- Stage `7_1_metal` (`flow/scripts/eco_metal.tcl` at `cba0cb3`) wires 36 spare cells
  into existing nets. The flag takes two spare flip-flops: the register
  file's write registers hold for two `clk` edges, and the clear must act
  on the second, the edge that performs the write, so that a read on that
  edge returns the old value. The second flip-flop marks that edge. Two
  repeater chains of spare buffers, one clear signal up and one flag
  down, run along the west column of clusters, 196 um a hop. No cell is
  added, removed, moved or resized, and no antenna diode is added.
- The sign-off command's `frozen` check compares the final layout with
  `6_final.odb` and keeps the base layers, ports, pins, pin order, outline
  and the grid's layers TopVia1 to TopMetal2, with no cell left out.
  `equiv` compares the layout with the current RTL synthesized alone
  (`make rtl-synth`).
- Scan no longer covers the two new flip-flops, the set and clear logic
  between them and the register file, and the flag's read path up to the
  D input of `s_axil_rdata[4]`. The chains keep their length, and the
  own scan checks pass unchanged.
- The masks that change (`make mask-diff` on run R10, rebuilt release
  1.1 GDS against release 1.2's, 34 layers compared): Metal1 0.19, Via1
  3.20, Metal2 372.35, Via2 12.67, Metal3 667.86, Via3 3.43, Metal4
  787.14, Via4 0.79 and Metal5 36.93 um2 of difference, and no other
  layer; all 231,390 placed cells are in place (integration notes,
  section 15).
- Spare cells used: 36 in 13 clusters (two flip-flops, gates and two
  repeater chains of buffers); what is left in each used cluster is in
  the integration notes, section 12, Tables 11 and 12.
- The block ships with its own metal fill, drawn on release 1.2's GDS by
  `make metal-fill` and meeting every density minimum and maximum of the
  kit over the block and in every 800 um window on run R10 (integration
  notes, section 14).

To rebuild release 1.2, clone the repository, `git checkout cba0cb3`,
make `build/` empty and run `make signoff`, then `signoff run
signoff/meadowfoam.toml --release`; then `make metal-fill
check-metal-fill` for the filled GDS. The base databases must match
`flow/base/release_1_1.sha256`, which the flow checks before the change,
and `build/flow/7_1_metal.odb` should begin `343b5e2a79b5068e`.

## Release 1.0

Release 1.0 is the commit `5f46f53`, signed off on run R5: `make
signoff` once from a clean clone of it with an empty build folder gave
`SIGNOFF PASS meadowfoam: 29 passed`, and `signoff run
signoff/meadowfoam.toml --release` on that build folder gave `SIGNOFF PASS
meadowfoam: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
The release's DRC note says the kit's extra rules were not run at this
size. To rebuild it, clone the repository, `git checkout 5f46f53`, make
`build/` empty and run `make signoff`. Compare the databases with run R5's
(SHA-256 above). A rebuild may draw another layout from the tree stage on,
as the one on another machine did.

## Release 1.1

Release 1.1 is the commit `6c372b0`, signed off on run R7 (see Status). To
rebuild it, clone the repository, `git checkout 6c372b0`, make `build/`
empty and run `make signoff`, then `signoff run signoff/meadowfoam.toml
--release`. It keeps release 1.0's outline, pins, macros, grid, modes and
every locked limit, and changes the following (Run R6 record, section 2,
and Run R7 record, section 2):

- Every register sits behind at most one clock gate. The window gate of
  gain merge, white reconstruction and color reconstruction is driven from
  the ungated clock beside its unit's gate, with both enables combined
  before its latch. `make check-gate-equivalence` proves each unit equal
  to release 1.0's RTL, and the locked testbench passes unchanged.
- The tree stage repeats. Its mirroring runs in Tcl with ties in database
  order, and its delay chains use the kit's delay cells.
- 1,120 spare cells in 80 fixed clusters, every register within 150 um of
  one (specification, section 7.6, and integration notes, section 12).
- The repair rounds time the three sign-off modes at both corners, repair
  hold to +0.05 ns in every mode, leave 10% of margin below each slew and
  capacitance limit, and give the `clk` and `axil_aclk` crossings a window
  of 0.25 ns (specification, section 5.5).
- The stage `5_7_fix` chains repeaters along long nets over the slew
  margin, moves antenna diodes stranded on a net over the capacitance
  margin beside its driver, and clocks each register that captures a path
  under +0.36 ns of setup later through a delay cell where its hold and
  launch slacks leave room; on run R7 it placed 65 such cells and 21 more
  ahead of scan inputs. A third design-rule pass, `5_8_touch`, follows it.

## Repeatability

From a clean clone of `6c372b0`, run R7 wrote run R6's databases bit for
bit from floorplan to `5_6_touch.odb` (run R6 built `3355419`; the commits
between change neither the scripts of those stages nor their inputs), and
trial F17's `5_7_fix.odb` and `5_8_touch.odb`, which had run from a copy
of run R6's `5_6_touch.odb`. Every stage thus repeated on this machine at
the committed thread counts (8, and 14 in detailed routing). From one
`3_2_detail.odb` the tree stage also writes one `4_cts.odb` at 1 and at 8
threads and under another allocator setting (five runs from run R5's
placement, Run R6 record, section 3). Release 1.0's tree stage did not:
the tool's mirroring step visits nets of equal wire length in
memory-address order, so the allocator's state decided the layout. The SHA-256 of
run R7's `3_2_detail.odb`, `4_cts.odb`, `5_6_touch.odb` and `6_final.odb`
begin `3ec5ef584a1c8199`, `c3ff69ec0120d805`, `3c969746f6232ac3` and
`0476948e174a200d`.

Run R8 rebuilt `6c372b0` the same way on another machine of the same kind
(15 cores), which started with nothing of run R7's at hand. Every database
from synthesis to `6_final.odb` equals run R7's byte for byte
(`1_synth.v` once its source paths are those of run R7's clone), the
sign-off command gave SIGNOFF PASS with 29 checks passed and with
`--release` 30, and the own checks gave run R7's verdicts and figures,
in 9,917 s (Run R8 record, in `runs/rebuild_1_1_r8/record.rst`). The GDS
alone differs in its plain SHA-256, since the stream writer stamps it with
the time of writing: compare a rebuild's GDS by `make gds-digest`, which
leaves the dates out and gives `c7a75935d6a7fd13` for run R8's GDS. Run
R7's GDS was not kept, so its digest was not taken.

Run R10, release 1.2's release run, rebuilt release 1.1's base from a
clean clone of `cba0cb3` on a third machine of the same kind, which also
started with nothing of earlier runs at hand: every base database from the
power grid to `6_final.odb` equals run R7's, and the rebuilt release 1.1
GDS has run R8's digest, `c7a75935d6a7fd13`. Its metal stage wrote trial
M3's and run R9's `7_1_metal.odb` (`343b5e2a79b5068e`), and its own check
`metal-repeat` wrote the same database a second time from the same base.
Release 1.2's GDS digest is `9a9062d2a9b1a143` (Run R10 record, section 2).

Run R12, release 1.3.1's release run, rebuilt release 1.3's layout from a
clean clone with an empty build folder on run R11's machine, five commits
later and with documents and one comment changed. Every database from
synthesis to `6_final.odb` equals run R11's (`1_synth.v` once its
source paths are those of run R11's clone), and the GDS digest is run
R11's, `8f5a72ad8ef9946e` (Run R12 record, section 1). Run R13, release
1.3.2's release run, did the same again from a clean clone at `225df79`,
with two comments changed: every database and the GDS digest equal runs
R11's and R12's (Run R13 record, section 1).

What does not repeat, or was not tried: release 1.2's detailed placement
stage calls the tool's mirroring step once, whose order follows memory
addresses, and carries the hazard that release 1.0's tree stage had; it
gave the same database on all three machines. Release 1.3's placement
stage uses the tree stage's repeatable flip instead, and two runs of it
from release 1.1's `3_1_spares.odb` wrote the same database (`make
place-repeat`, Trials N1 to N7 record). A machine of another kind or other
tool versions were not tried.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model of the pixel output |
| `tb/` | self-checking top-level testbench and the SRAM fault model |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`), by clock and interface |
| `flow/` | synthesis settings, pin file and the OpenROAD stages after synthesis |
| `scripts/` | the project's own checks and the placement picture |
| `signoff/` | sign-off configuration, the specification's locked limits and open items |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | inputs that the project writes for its own checks |
| `flow/release_1_2/` | release 1.2's metal-change stages and base patch, unchanged from `cba0cb3` and used by no target; they run only at that commit |

## Tools

The flow needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and
OpenSTA (`sta`), Yosys with `read_slang`, Verilator, KLayout with its Python
module in `$PYTHON_EXE`, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.
Only SIGNOFF PASS from `signoff run signoff/meadowfoam.toml` counts as signed
off.

## Use

| Command | Result |
|---|---|
| `make ci` | **test command**: bench, mutants and coverage by the sign-off command, the gate proof and its damaged copy, the TAP reset testbench and its two damaged copies, synthesis to detailed placement, early sign-off on the placed database, the floorplan check on it and on a damaged copy, and the bench on a deeper color pipeline. The flow runs beside the bench steps, and each step has its own log in `build/ci/` |
| `make bench`, `make coverage` | testbench runs and coverage on the RTL |
| `make synth` | ORFS synthesis of the current RTL to `build/rtl_synth/1_synth.v`, copied to `build/flow/1_synth.v` as the layout's netlist |
| `make rtl-synth` | the same synthesis alone, the sign-off command's reference netlist |
| `make place` | floorplan, macros, pins, regions, scan, power grid, global placement, the spare cell clusters (`make spares`, stage `3_1_spares`) and detailed placement |
| `make cts`, `make groute` | the tree stage (each clock gate at its registers with a leaf of its own, an own trunk and spines, the tree builder below the gates) with timing repair, then global routing with design rules, setup and hold repaired on its parasitics, each mode at each corner from its own files |
| `make route`, `make eco`, `make drc`, `make final`, `make gds` | antenna repair and detailed routing, one ECO on the extracted parasitics of the routed database with its antenna rounds (`5_3_eco`), one design-rule pass (`5_4_drc`), the final database with its DEF, netlist and SPEF in `build/final/`, and the GDS |
| `make mask-diff` | a base release's GDS, put in `build/base/`, against the final one, layer by layer (`scripts/mask_diff.py`), for a metal-only release: each layer that differs with its area, and every placed cell compared; it fails when a layer outside the metal and via masks differs. Its `-fault` variant passes a copy with one more Metal2 rectangle and must fail on a copy with one cell moved |
| `make check-registers` | the testbench's register tests, `in_stall` among them, on the netlist of the final database (`scripts/register_netlist`); its `-fault` variant runs them on release 1.1's final database, put in `build/base/`, and must fail |
| `make change-image` | picture of the metal and vias that differ from a base release's GDS in `build/base/` |
| `make metal-fill`, `make check-metal-fill` | the block's own fill in `build/fill/`: filler cells swapped for the kit's decap cells in a copy of the database up to 36% Activ (`scripts/metal_fill_cells.py`, `.tcl`), that database streamed, and Activ fill outside every cell with metal fill on Metal1 to Metal4 and TopMetal1 in the top cell, kept 2 um from clock wires and clear of nets under 0.6 ns of setup slack (383 s on 4 threads, trial D5); then every density minimum and maximum of the kit, Activ and GatPoly included, over the block and in every 800 um window. `check-metal-fill-fault` runs the check on the routed GDS and must fail on AFil.g among others, `metal-fill-cells-fault` must stop on a filler cell named one site away (integration notes, section 14), and `metal-fill-spef-fault` must stop the guarded nets' session on a copy of the unfilled SPEF with the old divider |
| `make metal-fill-timing`, `make metal-fill-drc` | the worst paths of each mode at the slow and fast corners without and with the fill drawn as a grounded net, failing on negative slack with fill or on more than 0.010 ns of hold lost at a listed endpoint (`metal-fill-timing-fault` must fail, and `metal-fill-timing-spef-fault` must stop a session on a copy of the filled SPEF with the old divider), and the kit's DRC on the filled GDS (about 45 minutes), which fails on any rule outside those listed; `metal-fill-drc-fault` judges a log with a fill spacing error and must fail |
| `make views` | hand-off views in `build/views/`: netlists, LEF abstract, SPEF, Liberty and the SDC of each mode at the slow, typical and fast corners, each corner in a session of its own. The netlist is flat and the tree stage names buffers after gated nets, so each SPEF declares the divider `\|` and escapes every slash in a name (`flow/scripts/flat_spef.tcl`). The sessions that read it for the SDC and Liberty, and those of `make clock-pair-skew` and the fill targets, stop on a reader warning or a driver with a load but without parasitics, and the check also reads each SPEF with the logical netlist alone in OpenSTA. `views-fault` must fail on a copy whose abstract lost a pin, and the check and the timing model session on a copy whose slow SPEF has the old divider `/` |
| `make signoff` | everything above but the fill targets, from a clean checkout, `signoff run` and, beside it, the own scripts in six groups (the gate proof, line buffers, scan, power, clock pair window, tap currents, metal density, the placement and tree-stage repeats among them), with a verdict for each; outside CI. Release 1.3's chain took 1 hour 28 minutes from an empty build folder to the GDS and 2 hours 46 minutes in all on 15 cores (run R13) |
| `make adjust-rc-report` | `flow/scripts/extract.tcl` itself on `RC_ODB` (default `build/flow/6_final.odb`) against a nominal extraction of the same database, net by net, with the capacitance ratio of its slow and fast files (1.12 and 0.88 are meant); its `-fault` variant gives it a file without nets, which must stop it |
| `make image`, `make congestion`, `make layout-image` | placement picture, congestion map and layout picture |
| `make gds-digest` | SHA-256 of the final GDS with the writer's dates set to zero (`scripts/gds_digest.py`), to compare a rebuild's GDS with a release run's; it refuses a stream that is cut off or has no end record |
| `make check-floorplan` | floorplan and scan targets on the placed database, and every register within 150 um of a fixed spare cluster |
| `make check-gate-equivalence` | proof (eqy, induction) that gain merge, white reconstruction and color reconstruction equal release 1.0's RTL, with the gate cell's latch model; its `-fault` variant drops the unit enable from the window gates and must fail |
| `make metal-density` | density of each metal layer of the routed GDS over the block and in every 800 um window, as routed and after the kit's fill, against the kit's density rules (about 8 minutes); its `-fault` variant adds a dense Metal5 square and must fail |
| `make check-clock-pair-window` | every mode and corner of `make clock-pair-skew` allows `axil_aclk` at least 0.25 ns of lag and of lead; its `-fault` variant reads release 1.0's bounds and must fail |
| `make check-resets`, `check-scan`, `check-scan-offset`, `check-scan-offset-reverse`, `check-scan-offset-stated-reverse`, `check-mbist` | the project's own checks, each with a `-fault` variant that must fail (`check-scan-enable-fault` for the shift's enable assertion) |
| `make bench-depth-fault` | the workload run on a copy of the RTL with two more stages in color reconstruction, which must fail on that unit's depth alone |
| `make clock-report` | insertion delay and skew per clock, and the spread of the registers at each port interface |
| `make peak-power`, `make ir-check` | power of both peak cases on the nominal extraction of `POWER_ODB` (`make power-parasitics`, `scripts/typical_extract.tcl` on a copy of the database), and static drop and grid current density at 1.25 times peak with the five taps as sources on the technology LEF's resistances (`IR_CASE=mbist` for the MBIST case), each with a `-fault` variant. The power check stops when a net with a load has no extracted wire, and `peak-power-spef-fault` must fail on a missing SPEF, on one with a lost name and on one without a net; `ir-check-spef-fault` must fail on instance powers that name no extracted parasitics |
| `make clock-pair-skew`, `make tap-currents` | reports for the integration notes, not checks: the skew between the `clk` and `axil_aclk` pins that the paths between them tolerate, one corner a session (after `make views`), and the current through each supply tap in both peak cases (after both `make ir-check` runs), beside the load and the parasitics of each solution; each stops with an error on a missing input, and its `-fault` variant shows that (`tap-currents-spef-fault` for a solution that names no parasitics) |
| `make check-antenna-strict` | the kit's antenna deck with no diode counted through upper metal, on the final GDS (about 35 minutes), with a `-fault` variant on a copy without the antenna diodes |
| `make check-tap-reset` | top-level testbench of the TAP's MBIST request across a core reset (`tests/tap_reset_tb.sv`), eight cases: a served request with `tck` stopped zero to four edges into Run-Test/Idle starts no run at an `rst_n` release, a request raised in the reset (and a second one behind an open handshake) is served once after it, and a run cut by `rst_n` does not restart; `check-tap-reset-fault` runs it on the handshake reset by `rst_n` (`tests/cases/tap_reset_unmended.patch`) and must fail stops 0 to 2 and the cut run, and `check-tap-reset-held-fault` on an acknowledge held through the reset and must lose the second request |
| `make check-linebuf` | unit testbench of the three line buffers (`tests/linebuf_tb.sv`), five runs: frame heights 5, 6 and 1,278 back to back, frames after one to three flush lines and an MBIST clear, lines of 18 and 1,918 pixels with and without gaps and stalls, and full-width lines with the reads and writes a clock; its `-fault` variant runs the copies of `tests/cases/linebuf_*.patch` and must fail on each at the named lines |
| `make power-split` | the workload peak of `POWER_ODB` by unit and class (macro reads, writes and idle, clock network, register clock pins and data, logic, hold and repair buffers, repeaters) on the same extraction as `make peak-power`, after `make power-activity` (`POWER_CASE=mbist` for the MBIST case); its `-fault` variant runs on the renamed copy of `peak-power-fault` and must fail, and `power-split-spef-fault` must fail on a missing SPEF and on one without a net |
| `make place-repeat`, `make cts-repeat` | detailed placement and the tree stage run a second time from their inputs, which must write the same database; each `-fault` variant compares a stage's input with its output and must fail |
| `make tree-timing`, `make clock-tree`, `make clock-tree-image` | the worst setup and hold path of each mode at the slow and fast corners before routing (with a `-fault` variant without a database), the clock trees' buffers, gates, wire, capacitance and power, and a picture of the `clk` tree |
| `make view-timing` | the worst setup and hold path of every mode and corner of a routed database as the final stage times it, for comparison with the sign-off command's slack check |
| `make check-scan-head-enable`, `check-scan-head-fault`, `check-scan-unchained-fault`, `check-scan-floorplan-fault` | the head of chain 0 takes the `scan_enable` of the `tck` rising edge before it with `tck` half a period late; a copy without the head latches must shift chain 0 one bit short; a copy with `IN_STALL` off its chain must fail the shift and the floorplan check |

Every stage writes its own database under `build/flow/` and is redone only
when the content of its inputs changes.

## Open

Releases 1.3, 1.3.1 and 1.3.2 (runs R11, R12 and R13, one layout):

- The workload peak is 174.33 mW on extracted parasitics, 4.33 mW over the
  release's aim of 170 mW, with the clock network at 33.88 mW. The budget
  of the specification, section 8.5, was set on the placement estimate,
  which reads the clock network about 6 mW light (Run W2 record). Trial
  N7's lighter tree cells (2.82 mW less on release 1.1's placement), macro
  addresses and write data held on idle clocks (about 1.2 mW) and gated
  configuration copies (2.2 mW estimated, run W1) were not built.
- The MBIST peak is 146.87 mW on extracted parasitics, 4.98 mW over the
  141.89 mW that release 1.3 was not to exceed. That limit is release 1.2's
  figure on the placement estimate, and on one database of release 1.3 the
  extraction read the MBIST peak 5.12 mW above the estimate (Run W2
  record), so the rise is most likely the basis of measurement and not the
  design. Run R11 was not measured on the estimate.
- On trial A3's placement a VSS followpin of the band, between gain merge's
  `out_data[29]` and `out_data[14]` registers, carried 83.3% of the Metal1
  DC limit at 1.25 times the workload peak, over the bar of 70% (Run W2
  record). Run R11's placement keeps every segment at 53.9% or less. The
  grid is unchanged, so a later placement can meet that hot spot again.
  Stacked vias every 20 um instead of 40 um along the band's east rows, or
  Metal2 straps over the followpins there, would give the margin.
- The pending flag of the TAP handshake is high for one clock outside core
  reset before a run starts. A `trst_n` assertion in that clock clears it
  asynchronously to `clk` and could start the sequencer on some of its
  flip-flops only. Zero-delay simulation cannot show it, and it is not
  tested.
- A TAP capture of `MBIST_STATUS` after a long stop of `tck` still shows
  the status from before the stop, since the status synchronizers run on
  `tck`. The interface states only that a capture reflects the status of a
  few `tck` cycles earlier.
- 76 of the 640 `A_DOUT` bits, on merged and white macros, reached their
  capture flip-flop through one or two buffers on trial Q1's placement,
  with the flip-flop up to about 600 um from its pin, because its only
  load is a slot multiplexer in the band. The architecture wants every
  capture flip-flop at its pin. Holding them at their pins during global
  placement overflowed the merged odd channel's mouth (trial Q1, section
  6). Run R11's placement was not measured for it.
- Mutants on the new RTL: two survivors, a high gradient bit of white
  reconstruction's direction choice (`rtl/white_recon.sv`, `level_1[101]`
  bit 15) that a texture whose two direction gradients differ at that bit
  would catch, and the gain merge window's `newest_pos` register without
  its reset, which is loaded on every shift and read only behind a reset
  valid flag. The locked testbench cannot be changed.
- The fill with Activ is outside the release chain, and the release GDS is
  unfilled, with Activ at 32.85% against the kit's minimum of 35% (AFil.g).
  On trial A3's layout the grounded fill took `func` setup at the slow
  corner from +0.027 to -0.002 ns (`make metal-fill-timing` fails). The
  fill targets did not run on run R11's layout (review findings RV-12 and
  RV-14).

Release 1.2 (run R10), which release 1.3 does not change:

- Sign-off hold at the fast corner is +0.0496 ns in `func` and `shift`,
  0.4 ps under the repair margin of +0.05 ns.
- The `clk` tree has 3.445 ns of insertion delay and 0.781 ns of skew among
  the registers at the slow corner, held by later capture clocks.
- The metal stage's detailed router also moved short Metal2 and Metal3
  pieces of three neighbouring nets beside the used clusters (trial M3).
- Grounded fill takes hold at the fast corner to +0.047 ns in `func` and
  `bist`, the kit's DRC on the filled GDS reports Activ under its global
  minimum (AFil.g, 32.84% against 35%), and the kit's extra DRC rules were
  not run at this size. A chip that keeps its release 1.1 TopMetal1 mask
  deletes the fill cell's TopMetal1 shapes (integration notes, section 15).
- The repair rounds saw the fast corner at 0.786 of nominal capacitance,
  and merged each port's setup and hold budgets from different reference
  pins, which read `shift`'s worst path 0.10 ns kinder than the sign-off
  command.
- With `tck` half a period late, chain 0 shifts one bit short, and the
  path from `scan_enable` to the TAP's falling-edge flip-flop is not timed.

Both:

- Line periods over 65,533 clocks start a flush line early (specification
  section 4.3). The testbench's `long_line` test shows it and is kept out
  of the bench runs.
