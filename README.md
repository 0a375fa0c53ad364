# Meadowfoam-DMS

Meadowfoam-DMS is the RGBW demosaic of a dual-conversion-gain automotive HDR
sensor (1,920 x 1,280 at 60 frames/s). It merges the high- and low-gain
samples into one 16-bit linear value, interpolates white at every site along
the direction of least change, and reconstructs R, G and B from the ratio of
nearby color and white sums. Two pixels a clock enter on a 48-bit AXI4-Stream
and leave on a 96-bit AXI4-Stream at 115 MHz. The block is one flat macro in
IHP SG13G2 with ten 512 x 64 single-port SRAMs as line buffers, an AXI4-Lite
register file, March C- memory BIST, an IEEE 1149.1 TAP and full scan.

![Routed layout](runs/release_1_0/layout.png)

The picture shows the routed layout of run R3, the release run of commit
`d6f9823`: the SRAM column on the east edge in five facing pairs, the
channel cells between them, and the logic band to the west in data-flow
order (gain merge at the top, white reconstruction, color reconstruction,
and the register file, TAP and MBIST along the south edge).

## Status

Release 1.0 is **not signed off**. Its release run, R3, is `make signoff`
once from a clean clone of commit `d6f9823` with an empty build folder
(3 hours 14 minutes to the GDS and about 85 minutes more for the sign-off command, on 15 cores; the machine was replaced while the last own check, the strict antenna deck on a copy with no diodes, was running, so the run has no end time or exit status on record). The sign-off command gave `SIGNOFF FAIL meadowfoam (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record` on it:
one net over the slew limit (3.005 ns at `u_raw_linebuf/u_lg_even/u_sram/wire2869/A`,
driven by an `sg13g2_o21ai_1`, limit 2.507 ns) and one flip-flop over
the capacitance limit (`u_merged_linebuf/u_lower_even/captured[29]`,
301.1 fF, limit 300), the same in all three modes. Every other check passes: the lock check (the clone lay beside the locked limits), DRC with no marker, LVS, routing, antenna, clocks, slack (setup +0.035 ns, hold +0.033 ns), IR drop (9.01 mV, 0.75%) and the rest.
Since electrical failed, `signoff run --release` was not run.

Run R3 did not repeat run R2, the end-to-end run of commit `3d68c14` that
gave `SIGNOFF PASS meadowfoam: 28 passed` in one build folder made in three
goes. Both are the same up to detailed placement; the clock-tree stage's
mirroring step then differed by one cell (28,998 cells mirrored against
28,999), so that every later stage of run R3 worked on a layout of its own,
and its repair rounds met two pins that run R2's did not. The Release 1.0
record (`runs/release_1_0/record.rst`) gives the run, its figures against
run R2's, and the two trials made since:

- The design-rule pass of the repair rounds left a logic cell with no larger
  size over the slew limit. It now puts an `sg13g2_buf_8` beside such a
  driver, and both rounds share one pass (`flow/scripts/eco_sizing.tcl`).
  Trial E15 ran the rounds so on run R3's ECO database: the slew is gone,
  and its partial sign-off F11 passes slack (+0.035 ns setup, +0.033 ns
  hold) and antenna. `captured[29]` still reads 301 fF there, since the
  last round's routing moves it over the limit again.
- Trial E16 judged pins 5% inside the limits in the last round; it flagged
  138 pins, 117 of them capture flip-flops with no larger size, and was
  stopped. The capacitance class stays open (below).

Figures in the table come from run R3 and its own checks unless the row
names another run. The RTL is frozen at commit `af1116f`: `rtl/` has not
changed since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 pixels a clock | 2.0 pixels a clock | bench `workload`, run R3 |
| Latency beyond four line times | at most 40 clocks, same every frame | 31 clocks, same every frame | bench `workload`, run R3 |
| Color reconstruction, window to RGB | at most 12 clocks | 11 clocks, on the bench's own instance of `color_recon` | bench `workload`, run R3 |
| Testbench runs on RTL | all pass | 14 of 14 bench items pass | run R3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control (the sign-off command's draw) | run R3 |
| Line and branch coverage | 90% | 98.5% of lines, 96.1% of branches | run R3 |
| Logic cells | about 50,000 (ceiling 64,000) | 53,717 cells after synthesis (`synth_cells`) | run R3 |
| Die | fixed at RTL freeze | 1,831.20 x 2,570.40 um (4,706,916 um2), core 1,811.04 x 2,540.16 um | run R3 |
| Utilization | 53% at floorplan | 53.0% at floorplan, 56.3% after the repair stages | run R3 |
| Global route overflow | none | 0 in both passes of the global route stage and in the incremental routes of the three repair stages | run R3 |
| Detailed route and antennas | no violations | no router violations; no net over the antenna ratio | run R3 |
| DRC and LVS | no marker, no mismatch | DRC clean, no marker (the command does not check density), LVS match | run R3 |
| Setup, slow corner, extracted | not negative | `func` +0.035 ns, `bist` +0.035 ns, `shift` +0.332 ns | run R3 |
| Hold, every corner, extracted | not negative | +0.033 ns at the fast corner (`func`, `bist` and `shift`); +0.053 ns typical, +0.094 ns slow | run R3 |
| Slew, capacitance and fanout | within the Liberty and SDC limits | **not met**: 2 pins on one net over the slew limit (3.005 ns at `u_raw_linebuf/u_lg_even/u_sram/wire2869/A`, limit 2.507) and 1 over the capacitance limit (`u_merged_linebuf/u_lower_even/captured[29]`, 301.1 fF, limit 300); no pin over the fanout limit. Trial E15 (run F11) on run R3's ECO database clears the slew; the capacitance pin stays at 301 fF | run R3, run F11 |
| Clock-pin slew, typical corner | at most 150 ps | met on every register clock pin | run R3 |
| Peak power, typical corner | (plan: 136 mW) | 195.0 mW workload (27.7 mW of it clock tree), 143.3 mW MBIST | `make peak-power`, run R3 |
| Static IR drop at 1.25 times peak | 24 mV a rail | workload 10.23 mV VDD, 11.41 mV VSS; MBIST 6.21 and 6.96 mV | `make ir-check`, run R3 |
| Static IR drop at the workload's power | locked limit | 9.01 mV on VSS (0.75%, limit 1.6%) and 8.13 mV on VDD at 180.5 mW | run R3 |
| Grid current density | under 70% of the DC limit | workload: Metal1 67.3% (VDD) and 54.7% (VSS), every other layer under 25%; MBIST: every layer under 37%; both pass | `make ir-check`, run R3 |
| Current through one supply tap at 1.25 times peak | (integration notes, section 4) | at most 63.70 mA on VDD and 66.17 mA on VSS | `make tap-currents`, run R3 |
| Skew between the `clk` and `axil_aclk` pins | (integration notes, section 2) | `axil_aclk` at most 0.138 ns later and 0.291 ns earlier than `clk` (fast-corner hold) | `make clock-pair-skew`, run R3 |
| `clk` insertion delay and skew, slow corner | 2.5 ns and 0.4 ns (aim) | 3.34 ns and 0.849 ns (`axil_aclk` 3.44 ns and 0.028 ns); run R2 had 0.542 ns | `make clock-report`, run R3 |
| Scan shift through eight chains | pass | pass, chains of 1,101 and 1,102, `scan_enable` high at every clock edge; the cut-chain and dropped-enable copies fail | `make check-scan`, run R3 |
| Scan shift at the stated clock port skew, both orders | pass | pass in both orders at the stated 10 ns; with `tck` half a period late chain 0 shifts 1,101 of 1,102 and fails (listed) | `make check-scan-offset`, `check-scan-offset-stated-reverse`, run R3 |
| MBIST on the final netlist | pass on every macro, planted faults reported exactly | pass on all ten; the planted faults set exactly bits 0, 5 and 9 | `make check-mbist`, `check-mbist-fault`, run R3 |
| No control output unknown after each reset | pass | pass, and the damaged copy fails | `make check-resets`, run R3 |
| Antenna, the kit's deck with no diode counted through upper metal | no gate above 220 (limit 200; the sign-off command's notes on closing let up to 220 stand on this deck) | pass: no gate above 220; 6 gates on 3 nets between 200.1 and 208.9 stand; its fault run on a copy with no diodes had not ended when the machine was replaced, so that run of it has no verdict | `make check-antenna-strict`, run R3 |
| CI (`make ci`, clean clone, empty HOME) | under 20 minutes | passed in 1,064 s (17 min 44 s) at commit `d59f291` | commit `d59f291` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL meadowfoam (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record; run R2 (commit `3d68c14`, one build folder in three goes) gave SIGNOFF PASS with 28 checks | run R3 |

## Release 1.0

Release 1.0 is **not signed off**. Its release run R3, `make signoff` once
from a clean clone of commit `d6f9823` with an empty build folder, gave
`SIGNOFF FAIL meadowfoam (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record`: electrical fails on one net over the slew limit and one
flip-flop over the capacitance limit. `signoff run --release` was not run,
since the release asks for it only after SIGNOFF PASS. The items still open,
each with its figure, are listed under Open below; the first two keep the
release from sign-off. The next step is one `make signoff` from a clean
checkout of the current commit, whose repair rounds now mend the slew, and
then `signoff run --release`.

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

## Tools

The flow needs the machine's installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys
with `read_slang`, Verilator, KLayout with its Python module in
`$PYTHON_EXE`, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. Only
SIGNOFF PASS from `signoff run signoff/meadowfoam.toml` counts as signed off.

## Use

| Command | Result |
|---|---|
| `make ci` | **test command**: bench, mutants and coverage by the sign-off command, synthesis to detailed placement, early sign-off on the placed database, the floorplan check on it and on a damaged copy, and the bench on a deeper color pipeline. The flow runs beside the bench steps, and each step has its own log in `build/ci/` |
| `make bench`, `make coverage` | testbench runs and coverage on the RTL |
| `make synth` | ORFS synthesis to `build/flow/1_synth.v` |
| `make place` | floorplan, macros, pins, regions, scan, power grid, global and detailed placement |
| `make cts`, `make groute` | clock trees with timing repair, then global routing with repair on its parasitics |
| `make route`, `make final`, `make gds` | detailed routing and filler cells, then the ECO stage and its two further rounds, the final database, DEF, netlist and SPEF in `build/final/`, and the GDS |
| `make eco` | the ECO stage on the routed database: port budgets resolved one corner at a time, design-rule repair (no `sg13g2_buf_1`, 20% margins), setup repair with both scan controls held low, and hold repair, on parasitics extracted in a session of its own; legalization of the changed cells alone, an incremental route of the changed nets, and antenna repair in up to six rounds |
| `make resize` | the second repair round on the ECO stage's routed database, on its own extraction: design rules by sizing drivers up (an `sg13g2_buf_8` only beside an SRAM output or a logic driver with no larger size over the slew limit, or ahead of the far loads of a net over the fanout limit; `flow/scripts/eco_sizing.tcl`, shared with `make touch`), setup by sizing and pin swaps with a 0.2 ns margin and an `sg13g2_buf_4` beside each weak driver of a long wire on a near-critical path, and hold repair; then the changed cells' nets are routed again with antenna rounds |
| `make touch`, `make touch2` | design rules once more on the second round's routed and extracted database, with the same moves (a logic driver with no larger size over the capacitance limit gets its far side's loads behind a buffer halfway to them), and a second time on the first pass's routed database; nothing is rerouted when nothing is over a limit |
| `make views` | hand-off views in `build/views/`: netlists, LEF abstract, SPEF, Liberty and the SDC of each mode at the slow, typical and fast corners, each corner in a session of its own |
| `make signoff` | everything above from a clean checkout, `signoff run` and, beside it, the own scripts, with a verdict for each; outside CI, 3 hours 14 minutes to the GDS and about 85 more for the sign-off command on 15 cores shared with trials (run R3; the own checks beside it took longer and were cut off by the machine's replacement, section 6 of the Release 1.0 record) |
| `make image`, `make congestion`, `make layout-image` | placement picture, congestion map and layout picture |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-resets`, `check-scan`, `check-scan-offset`, `check-scan-offset-stated-reverse`, `check-mbist` | the project's own checks, each with a `-fault` variant that must fail (`check-scan-enable-fault` for the shift's enable assertion) |
| `make bench-depth-fault` | the workload run on a copy of the RTL with two more stages in color reconstruction, which must fail on that unit's depth alone |
| `make clock-report` | insertion delay and skew per clock, and the spread of the registers at each port interface |
| `make peak-power`, `make ir-check` | power of both peak cases, and static drop and grid current density at 1.25 times peak with the five taps as sources on the technology LEF's resistances (`IR_CASE=mbist` for the MBIST case), each with a `-fault` variant |
| `make clock-pair-skew`, `make tap-currents` | reports for the integration notes, not checks: the skew between the `clk` and `axil_aclk` pins that the paths between them tolerate, one corner a session (after `make views`), and the current through each supply tap in both peak cases (after both `make ir-check` runs); each stops with an error on a missing input, and its `-fault` variant shows that |
| `make check-antenna-strict` | the kit's antenna deck with no diode counted through upper metal, on the final GDS (about 35 minutes), with a `-fault` variant on a copy without the antenna diodes |

Every stage writes its own database under `build/flow/` and is redone only
when the content of its inputs changes.

## Open

- Electrical, slew (run R3, fixed in the flow, not yet in a clean run): one
  net at 3.005 ns against 2.507, driven by an `sg13g2_o21ai_1`, which the
  repair rounds left because it has no larger size. They now put an
  `sg13g2_buf_8` beside such a driver; trial E15 on run R3's ECO database
  clears it (run F11).
- Electrical, capacitance (`signoff/pending`): a flip-flop that the last
  repair round does not touch goes just over 300 fF once the round's
  changes are routed (`captured[29]`, 301.1 fF in run R3, 301 fF in trial
  E15; `captured[61]`, 301.5 fF in trial E13). Since commit `d59f291` the
  design-rule pass keeps such a driver's near loads and puts its loads on
  the far load's side behind an `sg13g2_buf_8` halfway to their centre,
  and a second pass (stage `5_6_touch`) takes what the first pass's own
  routing moved over a limit. On trial T4's placement (a clean clone of
  commit `87ce986`, stopped at the tree stage when the session ended) the
  split takes `captured[29]` from 215 fF to 124 fF on the flip-flop and
  106 fF on the buffer, with placement estimates; neither change has run
  on a routed database, and no clean run has had them.
- Commit `d59f291` also writes the hand-off SDC of each mode at each corner
  in a session of its own and the timing models without the ports' driving
  cell, and runs the own checks of `make signoff` in three groups side by
  side; none of these has run on a routed database yet.
- Runs do not repeat from the clock-tree stage on: its mirroring step
  mirrored 29,000, 28,999 and 28,998 cells in runs R1, R2 and R3 from the
  same placement and thread count. Runs R1 and R2 still met at the
  global-route stage; run R3 did not, so a release run is a new draw of
  every stage after placement.
- The `clk` tree has 3.34 ns of insertion delay and 0.849 ns of skew among
  the registers at the slow corner (own clock report, run R3; 0.542 ns in
  run R2) against an aim of 2.5 and 0.4 ns, after three attempts. The
  color reconstruction's window registers sit behind two clock gates in
  series, and the latency balancer delays every other branch to that depth
  (Release 1.0 record, section 7); the remedy, one gate level, is an RTL
  change that no failing check calls for. Why run R3's skew exceeds run
  R2's was not analysed.
- Margins at sign-off are thin in places: setup +0.035 ns at the slow corner and hold +0.033 ns at the fast corner (run R3). The repair rounds
  judge design rules at the exact limits.
- Every flow stage before the ECO stage loads the slow and fast corners in
  one session, and the port budgets then count from a register clocked
  0.2 ns before the slow corner's mean (run F5). The ECO stages resolve
  the budgets one corner at a time.
- The ECO stages time `func` alone (setup with both scan controls low).
  Hold and setup in `shift` and `bist` pass in run R3 without having been
  repaired in those modes.
- The TAP's falling-edge flip-flop heads scan chain 0, so `tck` may lag the
  earliest clock port by at most 11.7 ns in shift. The stated skew (10 ns,
  specification section 6.2) passes in both orders, and the shift with `tck`
  half a period late still fails on that chain
  (`make check-scan-offset-reverse`).
- Line periods over 65,533 clocks start a flush line early (specification
  section 4.3). The testbench's `long_line` test shows it and is kept out of
  the bench runs.
