# Meadowfoam-DMS

Meadowfoam-DMS is the RGBW demosaic of a dual-conversion-gain automotive HDR
sensor (1,920 x 1,280 at 60 frames/s). It merges the high- and low-gain
samples into one 16-bit linear value, interpolates white at every site along
the direction of least change, and reconstructs R, G and B from the ratio of
nearby color and white sums. Two pixels a clock enter on a 48-bit AXI4-Stream
and leave on a 96-bit AXI4-Stream at 115 MHz. The block is one flat macro in
IHP SG13G2 with ten 512 x 64 single-port SRAMs as line buffers, an AXI4-Lite
register file, March C- memory BIST, an IEEE 1149.1 TAP and full scan.

![Routed layout](runs/resize/layout.png)

The picture shows the routed layout of run R2, the end-to-end run of
commit `3d68c14`: the SRAM column on the east edge in five facing pairs,
the channel cells between them, and the logic band to the west in
data-flow order (gain merge at the top, white reconstruction, color
reconstruction, and the register file, TAP and MBIST along the south edge).

## Status

Run R2 is the end-to-end run of commit `3d68c14`, recorded in
`runs/signoff.csv`. The sign-off command gave `SIGNOFF PASS meadowfoam: 28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record` on
it. Every check that applies passes, DRC (862 KLayout rules), LVS,
antenna, slack and electrical included. The command found no lock to
compare with from the run's folder; the configuration freezes nothing and
lists no rebuilt view, no hardened block and no fault run; the record check
wrote its 17 figures without comparing them.

The run was made in one build folder in three goes, each restarting from
the stage whose inputs had changed: `make gds` from an empty folder at
commit `7d67b16` up to the ECO stage, the second repair round at `bf1d1c1`,
and stage `5_5_touch`, the final database, the GDS, the sign-off command
and the own checks (`make signoff`) at `3d68c14`. Its detailed-route and
ECO databases have the SHA-256 of runs R1 and E10, and its second-round and
touch databases those of trials E13 and E14, since the stages repeat
exactly at their pinned thread counts; a single run from an empty folder
at `3d68c14` was not made. The Resize Pass record gives the trials of this
pass (E11 to E14) and the partial sign-offs of E12 to E14 (F8 to F10).
Figures in the table come from run R2 and its own checks unless the row
names another run. The RTL is frozen at commit `af1116f`: `rtl/` has not
changed since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 pixels a clock | 2.0000 pixels a clock | bench `workload`, run R2 |
| Latency beyond four line times | at most 40 clocks, same every frame | 31 clocks, same every frame | bench `workload`, run R2 |
| Color reconstruction, window to RGB | at most 12 clocks | 11 clocks, on the bench's own instance of `color_recon` | bench `workload`, run R2 |
| Testbench runs on RTL | all pass | 14 of 14 bench items pass | run R2 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control (the sign-off command's draw) | run R2 |
| Line and branch coverage | 90% | 98.5% of lines, 96.1% of branches | run R2 |
| Logic cells | about 50,000 (ceiling 64,000) | 53,717 cells after synthesis (`synth_cells`) | run R2 |
| Die | fixed at RTL freeze | 1,831.20 x 2,570.40 um (4,706,916 um2), core 1,811.04 x 2,540.16 um | run R2 |
| Utilization | 53% at floorplan | 53.0% at floorplan, 56% after the repair stages | run R2 |
| Global route overflow | none | 0 in both passes of the global route stage and in the incremental routes of the three repair stages | run R2 |
| Detailed route and antennas | no violations | no router violations; no net over the antenna ratio | run R2 |
| DRC and LVS | no marker, no mismatch | DRC clean (862 KLayout rules), LVS match | run R2 |
| Setup, slow corner, extracted | not negative | `func` +0.153 ns, `bist` +0.165 ns, `shift` +0.349 ns | run R2 |
| Hold, every corner, extracted | not negative | +0.023 ns at the fast corner (`func` and `bist`), +0.039 ns `shift`; +0.070 ns typical, +0.126 ns slow | run R2 |
| Slew, capacitance and fanout | within the Liberty and SDC limits | none over; tightest an SRAM `A_DOUT` at 63.82 fF (limit 64) and 2.476 ns of slew at a macro-channel buffer input (limit 2.507) | run R2 |
| Clock-pin slew, typical corner | at most 150 ps | met on every register clock pin | run R2 |
| Peak power, typical corner | (plan: 136 mW) | 195.1 mW workload (27.7 mW of it clock tree), 143.4 mW MBIST | `make peak-power`, run R2 |
| Static IR drop at 1.25 times peak | 24 mV a rail | workload 10.24 mV VDD, 11.41 mV VSS; MBIST 6.21 and 6.96 mV | `make ir-check`, run R2 |
| Static IR drop at the workload's power | locked limit | 9.01 mV on VSS (0.75%, limit 1.6%) and 8.13 mV on VDD at 180.5 mW | run R2 |
| Grid current density | under 70% of the DC limit | workload: Metal1 67.2% (VDD) and 55.9% (VSS), every other layer under 25%; MBIST: every layer under 37%; both pass | `make ir-check`, run R2 |
| `clk` insertion delay and skew, slow corner | 2.5 ns and 0.4 ns (aim) | 3.33 ns and 0.542 ns (`axil_aclk` 3.44 ns and 0.023 ns) | `make clock-report`, run R2 |
| Scan shift through eight chains | pass | pass, chains of 1,101 and 1,102, `scan_enable` high at every clock edge; the cut-chain and dropped-enable copies fail | `make check-scan`, run R2 |
| Scan shift at the stated clock port skew, both orders | pass | pass in both orders at the stated 10 ns; with `tck` half a period late chain 0 shifts 1,101 of 1,102 and fails (listed) | `make check-scan-offset`, `check-scan-offset-stated-reverse`, run R2 |
| MBIST on the final netlist | pass on every macro, planted faults reported exactly | pass on all ten; the planted faults set exactly bits 0, 5 and 9 | `make check-mbist`, `check-mbist-fault`, run R2 |
| No control output unknown after each reset | pass | pass, and the damaged copy fails | `make check-resets`, run R2 |
| Antenna, the kit's deck with no diode counted through upper metal | no gate above 220 (limit 200; the sign-off command's notes on closing let up to 220 stand on this deck) | pass: no gate above 220; 10 gates on 5 nets between 200.3 and 210.1 stand. The copy without its 651 diodes fails (229 gates above 220). Both ran beside run R2 in a clean clone of `3d68c14`, on run R2's GDS, while run R2's own run of them was still going | `make check-antenna-strict` on run R2's GDS |
| CI (`make ci`, clean clone, empty HOME) | under 20 minutes | 7 of 7 steps pass at `3d68c14` in 1,221 s (20 min 21 s, just over the aim), on a machine shared with run R2's sign-off | commit `3d68c14` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 checks pass; not applicable: lock, frozen, rebuilt, levels, faults, record | run R2 |

## Release 1.0

Release 1.0 is **not yet released**. Sign-off passes on run R2 (commit
`3d68c14`, `SIGNOFF PASS meadowfoam: 28 passed`), but the release asks for
`make signoff` once from a clean checkout of the release commit with an
empty build folder, and then `signoff run --release`. Run R2 built its
first stages from an empty folder and then restarted twice from the stage
whose script had changed (see Status); the single run from empty and
`--release` were not made. The items still open, each with its figure, are
listed under Open below.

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
| `make resize` | the second repair round on the ECO stage's routed database, on its own extraction: design rules by sizing drivers up (an `sg13g2_buf_8` only beside an SRAM output or ahead of the far loads of a net over the fanout limit), setup by sizing and pin swaps with a 0.2 ns margin and an `sg13g2_buf_4` beside each weak driver of a long wire on a near-critical path, and hold repair; then the changed cells' nets are routed again with antenna rounds |
| `make touch` | design rules once more on the second round's routed and extracted database, with the same moves; nothing is rerouted when nothing is over a limit |
| `make views` | hand-off views in `build/views/`: netlists, LEF abstract, SPEF and Liberty at the slow, typical and fast corners, SDC |
| `make signoff` | everything above from a clean checkout, `signoff run` and, beside it, the own scripts, with a verdict for each; outside CI, 4 hours 9 minutes on 15 cores shared with other runs (run R1) |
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

- Release run: `make signoff` once from a clean checkout of one commit
  with an empty build folder, then `signoff run --release`. Run R2 reached
  its verdict in one build folder in three goes (see Status); a single
  run from empty was not made, and `--release` was not run.
- Commit `3d68c14`, run R2's, does not list `flow/scripts/eco_common.tcl`
  among the ECO stage's inputs, although `eco.tcl` sources it. The next
  commit lists it, so `make` on a build folder of `3d68c14` reruns the ECO
  stage and every stage after it once.
- `flow/scripts/eco_sizing.tcl` and `eco_touch.tcl` copy the second
  round's design-rule procedures and loop, so that `eco_resize.tcl`, and
  with it run R2's second-round database, stayed unchanged; the second
  round should source them when it is next rebuilt.
- Margins at sign-off are thin in places: an SRAM output `A_DOUT[30]` at
  63.82 fF against 64, hold +0.023 ns at the fast corner, 2.476 ns of slew
  against 2.507 (run R2). The repair rounds judge design rules at the exact
  limits, and a reroute moved one untouched net from under 270 fF to
  301.5 fF in trial E13, which stage `5_5_touch` then repaired.
- The `clk` tree has 3.33 ns of insertion delay and 0.542 ns of skew among
  the registers at the slow corner (own clock report, run R2; 0.466 ns in
  run R1) against an aim of 2.5 and 0.4 ns. The tree builder's latency
  balancer delays every branch to the deepest gated subtree (Closure Pass
  record, section 6), and the repair rounds route again the clock leaf net
  of every flip-flop that they resize.
- Every flow stage before the ECO stage loads the slow and fast corners in
  one session, and the port budgets then count from a register clocked
  0.2 ns before the slow corner's mean (run F5). The ECO stages resolve
  the budgets one corner at a time.
- The ECO stages time `func` alone (setup with both scan controls low).
  Hold and setup in `shift` and `bist` pass in run R2 without having been
  repaired in those modes.
- The TAP's falling-edge flip-flop heads scan chain 0, so `tck` may lag the
  earliest clock port by at most 11.7 ns in shift. The stated skew (10 ns,
  specification section 6.2) passes in both orders, and the shift with `tck`
  half a period late still fails on that chain
  (`make check-scan-offset-reverse`).
- Line periods over 65,533 clocks start a flush line early (specification
  section 4.3). The testbench's `long_line` test shows it and is kept out of
  the bench runs.
- The integration notes' earlier sections still carry figures marked as
  estimates; section 10 gives run R2's measured figures.
