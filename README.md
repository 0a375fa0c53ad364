# Meadowfoam-DMS

Meadowfoam-DMS is the RGBW demosaic of a dual-conversion-gain automotive HDR
sensor (1,920 x 1,280 at 60 frames/s). It merges the high- and low-gain
samples into one 16-bit linear value, interpolates white at every site along
the direction of least change, and reconstructs R, G and B from the ratio of
nearby color and white sums. Two pixels a clock enter on a 48-bit AXI4-Stream
and leave on a 96-bit AXI4-Stream at 115 MHz. The block is one flat macro in
IHP SG13G2 with ten 512 x 64 single-port SRAMs as line buffers, an AXI4-Lite
register file, March C- memory BIST, an IEEE 1149.1 TAP and full scan.

![Routed layout](runs/release/layout.png)

The picture shows the routed layout of run R1, the end-to-end run of
commit `ab190f4`: the SRAM column on the east edge in five facing pairs,
the channel cells between them, and the logic band to the west in
data-flow order (gain merge at the top, white reconstruction, color
reconstruction, and the register file, TAP and MBIST along the south edge).

## Status

The design is **not signed off**. Run R1 ran `make signoff` once from a
clean clone of commit `ab190f4` with an empty build folder (recorded in
`runs/signoff.csv`). The sign-off command gave `SIGNOFF FAIL` on it: the
antenna check failed only on its pending row, which that commit still
carried although the layout has no net over the ratio (the row is removed
here); slack and electrical are open. Every other check of the command
passes, DRC, LVS, routing and clocks included. What fails stands in
`signoff/pending` with its figure. The Release Pass record
gives the runs of this pass: the leaf-buffer
trials L4 and L8, the ECO preview E9 and its partial sign-off F5, run R1,
and the ECO stage of the later commit `c614c27` on run R1's routed
database (run E10). Figures in the table come from run R1 and its own
checks unless the row names another run. The RTL is frozen at commit
`af1116f`: `rtl/` has not changed since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 pixels a clock | 2.0000 pixels a clock | bench `workload`, run R1 |
| Latency beyond four line times | at most 40 clocks, same every frame | 31 clocks, same every frame | bench `workload`, run R1 |
| Color reconstruction, window to RGB | at most 12 clocks | 11 clocks, on the bench's own instance of `color_recon` | bench `workload`, run R1 |
| Testbench runs on RTL | all pass | 14 of 14 bench items pass | run R1 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in control (the sign-off command's draw) | run R1 |
| Line and branch coverage | 90% | 98.5% of lines, 96.1% of branches | run R1 |
| Logic cells | about 50,000 (ceiling 64,000) | 53,717 cells after synthesis (`synth_cells`) | run R1 |
| Die | fixed at RTL freeze | 1,831.20 x 2,570.40 um (4,706,916 um2), core 1,811.04 x 2,540.16 um | run R1 |
| Utilization | 53% at floorplan | 53.0% at floorplan, 56% after the ECO stage | run R1 |
| Global route overflow | none | 0 in both passes of the global route stage and in the ECO stage's incremental route | run R1 |
| Detailed route and antennas | no violations | no router violations; no net over the antenna ratio (the check fails on its stale pending row alone) | run R1 |
| DRC and LVS | no marker, no mismatch | DRC clean (862 KLayout rules), LVS match | run R1 |
| Setup, slow corner, extracted | not negative | -0.406 ns on 36 `func` endpoints (TNS -5.47 ns), from `u_mbist_ctrl/active` to a white line buffer macro's `A_MEN`; `bist` met | run R1 |
| Hold, every corner, extracted | not negative | `func` -0.014 ns slow (3 endpoints), -0.029 ns typical (6), -0.038 ns fast (10); `bist` -0.006 ns typical (1), -0.038 ns fast (2); all at macro data and BIST address inputs; `shift` met | run R1 |
| Slew and capacitance | within the Liberty and SDC limits | 1 pin over the slew limit (an SRAM `A_DIN`, 0.612 ns, limit 0.595), 6 over capacitance (worst 321.9 fF, limit 300; SRAM `A_DOUT` up to 76.3 fF, limit 64), 1 over fanout (9) | run R1 |
| Clock-pin slew, typical corner | at most 150 ps | met on every register clock pin | run R1 |
| Peak power, typical corner | (plan: 136 mW) | 195.0 mW workload (27.7 mW of it clock tree), 143.3 mW MBIST | `make peak-power`, run R1 |
| Static IR drop at 1.25 times peak | 24 mV a rail | workload 10.23 mV VDD, 11.40 mV VSS; MBIST 6.21 and 6.97 mV | `make ir-check`, run R1 |
| Static IR drop at the workload's power | locked limit | 9.01 mV on VSS (0.75%, limit 1.6%) and 8.13 mV on VDD at 180.5 mW | run R1 |
| Grid current density | under 70% of the DC limit | workload: Metal1 67.2% (VDD) and 55.9% (VSS), every other layer under 25%, passes; MBIST: every layer under 37%, but one connection of 0.010 mA inside a cell matches no grid via, so that case fails | `make ir-check`, run R1 |
| `clk` insertion delay and skew, slow corner | 2.5 ns and 0.4 ns (aim) | 3.33 ns and 0.466 ns (`axil_aclk` 3.44 ns and 0.023 ns) | `make clock-report`, run R1 |
| Scan shift through eight chains | pass | pass, chains of 1,101 and 1,102, `scan_enable` high at every clock edge | `make check-scan`, run R1 |
| Scan shift at the stated clock port skew, both orders | pass | pass in both orders at the stated 10 ns; with `tck` half a period late chain 0 fails (listed) | `make check-scan-offset`, `check-scan-offset-stated-reverse`, run R1 |
| MBIST on the final netlist | pass on every macro, planted faults reported exactly | pass on all ten; the planted faults set exactly bits 0, 5 and 9 | `make check-mbist`, `check-mbist-fault`, run R1 |
| No control output unknown after each reset | pass | pass, and the damaged copy fails | `make check-resets`, run R1 |
| Antenna, the kit's deck with no diode counted through upper metal | no gate over a ratio | 2 nets into SRAM inputs at cumulative ratios of 204.3 and 208.7 to Metal3 (limit 200), fails (listed) | `make check-antenna-strict`, run R1's GDS |
| CI (`make ci`, clean clone, empty HOME) | under 20 minutes | 7 of 7 steps pass at `ffb6c5a` with this pending list, in 1,794 s on a machine shared with runs R1 and E10 (14 min 33 s alone at `66d1a1f`) | commit `ffb6c5a` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; antenna fails on its stale pending row alone; slack and electrical open | run R1 |

## Release 1.0

Release 1.0 is **not signed off**. Its end-to-end run R1 (commit
`ab190f4`) gives `SIGNOFF FAIL`: the antenna check failed on a pending row
that the layout no longer needed, and slack and electrical are open (setup
-0.406 ns in `func`, hold misses of up to 0.038 ns at macro inputs, 1 slew,
6 capacitance and 1 fanout pins). Because sign-off has not passed,
`signoff run --release` was not run. The open items, each with its figure,
are listed under Open below and in `signoff/pending`.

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
| `make route`, `make final`, `make gds` | detailed routing and filler cells, then the ECO stage, the final database, DEF, netlist and SPEF in `build/final/`, and the GDS |
| `make eco` | the ECO stage on the routed database: port budgets resolved one corner at a time, design-rule repair (no `sg13g2_buf_1`, 20% margins), setup repair with both scan controls held low, and hold repair, on parasitics extracted in a session of its own; legalization of the changed cells alone, an incremental route of the changed nets, and antenna repair in up to six rounds |
| `make views` | hand-off views in `build/views/`: netlists, LEF abstract, SPEF and Liberty at the slow, typical and fast corners, SDC |
| `make signoff` | everything above from a clean checkout, `signoff run` and, beside it, the own scripts, with a verdict for each; outside CI, 4 hours 9 minutes on 15 cores shared with other runs (run R1) |
| `make image`, `make congestion`, `make layout-image` | placement picture, congestion map and layout picture |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-resets`, `check-scan`, `check-scan-offset`, `check-scan-offset-stated-reverse`, `check-mbist` | the project's own checks, each with a `-fault` variant that must fail (`check-scan-enable-fault` for the shift's enable assertion) |
| `make bench-depth-fault` | the workload run on a copy of the RTL with two more stages in color reconstruction, which must fail on that unit's depth alone |
| `make clock-report` | insertion delay and skew per clock, and the spread of the registers at each port interface |
| `make peak-power`, `make ir-check` | power of both peak cases, and static drop and grid current density at 1.25 times peak with the five taps as sources on the technology LEF's resistances (`IR_CASE=mbist` for the MBIST case), each with a `-fault` variant |
| `make check-antenna-strict` | the kit's antenna deck with no diode counted through upper metal, on the final GDS (about 35 minutes), with a `-fault` variant on a copy without the antenna diodes |

Every stage writes its own database under `build/flow/` and is redone only
when the content of its inputs changes.

## Open

- Sign-off, run R1: setup -0.406 ns on 36 `func` endpoints at the slow
  corner, worst from `u_mbist_ctrl/active` to a white line buffer macro's
  `A_MEN` through a buffer that the ECO stage added and sized for a net
  with no wire yet (`sg13g2_buf_2` driving 552 fF); hold misses of up to
  0.038 ns at SRAM data and BIST address inputs in `func` and `bist`; 1
  slew, 6 capacitance and 1 fanout pins. Each stands in `signoff/pending`
  with its figure and cause.
- The ECO stage cannot measure the nets that it adds: no estimate can
  stand beside the extraction in this OpenROAD (trial E8), so its new
  buffers and hold buffers are sized for bare pins (EST-0027), and its
  setup repair cannot buffer at all (RSZ-0075). Keeping `sg13g2_buf_1` out
  and 20% margins (commit `ab190f4`) did not prevent the slow buffer on run
  R1's worst path. A second, sizing-only round on the stage's own
  extraction is the next step; it has not been tried.
- Every flow stage loads the slow and fast corners in one session, and the
  port budgets then count from a register clocked 0.2 ns before the slow
  corner's mean (run F5). The ECO stage resolves the budgets one corner at
  a time from commit `c614c27` on (run E10); the earlier stages do not.
- Run E10 (the ECO stage of commit `c614c27` on run R1's routed database,
  in a scratch folder) and its partial sign-off run F6 end with the same
  classes open: setup -0.411 ns through the same new buffer, hold -0.114 ns
  at a macro data input, 1 slew, 7 capacitance and 1 fanout pins; the
  antenna check passes. A clean run of the latest commit, which would build
  run R1's layout up to detailed routing and run E10's after it, was not
  made.
- The ECO stage times `func` alone. Hold in `shift` passes in run R1
  without having been repaired in that mode; hold in `bist` misses at the
  same macro inputs as in `func`.
- The project's IR check fails in the MBIST case alone: one Metal1-Metal2
  connection of 0.010 mA inside the cell `u_color_recon/u_window/_1310_`
  (an `sg13g2_inv_1`, on its VDD pin at (779.98, 849.84)) matches no grid
  via, so its density is not judged. Drop and density pass in the workload
  case, Metal1 at 67.2% against 80.2% in run F4, since the clock-tree leaves
  are `sg13g2_buf_8` (run R1).
- The `clk` tree has 3.33 ns of insertion delay and 0.466 ns of skew at the
  slow corner against an aim of 2.5 and 0.4 ns. The tree builder's latency
  balancer delays every branch to the deepest gated subtree (Closure Pass
  record, section 6); the tree was not rebuilt beyond its leaves.
- The TAP's falling-edge flip-flop heads scan chain 0, so `tck` may lag the
  earliest clock port by at most 11.7 ns in shift. The stated skew (10 ns,
  specification section 6.2) passes in both orders, and the shift with `tck`
  half a period late still fails on that chain
  (`make check-scan-offset-reverse`).
- Line periods over 65,533 clocks start a flush line early (specification
  section 4.3). The testbench's `long_line` test shows it and is kept out of
  the bench runs.
- The kit's antenna deck with no diode counted through upper metal
  (`make check-antenna-strict`, new in this pass) finds two nets into SRAM
  inputs at cumulative ratios of 204.3 and 208.7 to Metal3 on run R1's GDS
  (limit 200); the flow's `check_antennas`, on the SRAM LEF's gate areas,
  and the sign-off command pass them. It ran by hand on run R1's GDS, since
  run R1's commit predates it; its fault variant failed on 217 gates of run
  F4's GDS with the diodes taken out.
- The integration notes' earlier sections still carry figures marked as
  estimates; section 10 gives run R1's measured figures.
