# Meadowfoam-DMS

Meadowfoam-DMS is the RGBW demosaic of a dual-conversion-gain automotive HDR
sensor (1,920 x 1,280 at 60 frames/s). It merges the high- and low-gain
samples into one 16-bit linear value, interpolates white at every site along
the direction of least change, and reconstructs R, G and B from the ratio of
nearby color and white sums. Two pixels a clock enter on a 48-bit AXI4-Stream
and leave on a 96-bit AXI4-Stream at 115 MHz. The block is one flat macro in
IHP SG13G2 with ten 512 x 64 single-port SRAMs as line buffers, an AXI4-Lite
register file, March C- memory BIST, an IEEE 1149.1 TAP and full scan.

![Placed design](runs/placed_trial/placement.png)

The picture shows the placed trial netlist: the SRAM column on the east edge
in five facing pairs, the channel cells between them, and the units of the
logic band coloured by unit (input stage and gain merge at the top, white
reconstruction in the middle, color reconstruction at the bottom, register
file, TAP and MBIST along the south edge).

## Status

Figures come from the runs listed in `runs/index.rst`. The bench and mutant
figures come from the CI steps on a clean checkout of commit `7f87307`, the
synthesis, placement and early sign-off figures from a clean checkout of
commit `148b92e` (same RTL and flow), and the coverage figure from commit
`9731a93`. The design is **not signed off**: no layout has been routed
yet, so the full `signoff run` has not been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 2 pixels a clock | 2.0000 pixels a clock | bench `workload` |
| Latency beyond four line times | at most 40 clocks, same every frame | 31 clocks, same every frame | bench `workload` |
| Testbench runs on RTL | all pass | 9 of 9 pass | `signoff --only bench` |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and passed in control, 3 survivors | `signoff --only mutants` |
| Line and branch coverage | 90% | passed | `signoff --only coverage` |
| Logic cells | about 32,000 (ceiling 64,000) | 50,165 after synthesis | `make synth` |
| Core utilization at floorplan | 53% | 53.0% (54.6% placed) | `make place` |
| Core aspect | 1.4:1 tall | 1,811.04 x 2,540.16 um (1.403) | `make floorplan` |
| Placed setup slack, slow corner | no worse than -0.43 ns | -0.14 ns (TNS -0.24 ns) | `make place` |
| No control output unknown after each reset | pass | pass | `make check-resets` (run C1) |
| Scan shift through eight chains | pass | pass, 8,814 flip-flops in chains of 1,101 and 1,102 | `make check-scan` (run C2) |
| Scan shift, clock ports offset | pass | fails, no lockup latches yet | `make check-scan-offset` (run C2) |
| MBIST on the placed netlist | pass on every macro | pass on all ten | `make check-mbist` (run C1) |
| Global route overflow | none | 31,906 | run G1 |
| Hold, static IR drop, DRC, LVS | sign-off | not run | open |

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
| `make ci` | **test command**: bench and mutants by the sign-off command, synthesis to detailed placement, early sign-off on the placed database, and the floorplan check on it and on a damaged copy |
| `make bench` | testbench runs on the RTL |
| `make synth` | ORFS synthesis to `build/flow/1_synth.v` |
| `make place` | floorplan, macros, pins, regions, scan, power grid, global and detailed placement |
| `make cts`, `make groute` | clock trees with timing repair, then global routing and its congestion map |
| `make image` | placement picture |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-resets`, `check-scan`, `check-mbist` | the project's own checks, each with a `-fault` variant that must fail |

Every stage writes its own database under `build/flow/` and is redone only
when the content of its inputs changes.

## Open

- Routing, GDS and the full sign-off in every mode. The first clock tree and
  global route (run G1, `make cts groute`) do not converge: 31,906 overflows
  at the raw and merged channel mouths and -6.67 ns setup on global-route
  parasitics, so detailed routing was not started. The unit regions are to
  be widened over the empty band first.
- The `clk` tree has 1.04 ns of skew from the line-buffer branches (run G1).
- Scan chains cross clock domains without lockup latches, which the
  specification (section 6.1) asks for, so the shift fails with offset clock
  ports. It stands in `signoff/pending`.
- The size is 50,165 cells against the planned 32,000, with every allowed
  value of `WHITE_DIRECTIONS` above the plan (section 7 of the specification).
- IR drop and current density are estimated only, from a resistor model.
