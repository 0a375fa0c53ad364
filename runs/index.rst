.. =============================================================================
.. index.rst
.. Table of implementation and verification runs
.. =============================================================================

##########################
Meadowfoam-DMS Run Summary
##########################

1 Runs
======

Table 1 lists every run that decided something, in the order they were
made. Setup slack is at the slow corner (1.08 V, 125 C), with ideal clocks
and parasitics estimated from placement up to run P3, and with the built
clock trees and global-route parasitics from run G1 on. Hold is at the fast
corner from run G1 on. Overflow and DRC are blank until a run reaches global
and detailed routing. The sign-off runs (F1 to F11, R1 to R5) give the sign-off
command's worst figures over its modes; runs G7, G8 and E1 to E5 the flow's
own timing on extracted parasitics with both scan controls free; run E6 the
flow's extraction timed with the sign-off command's functional constraints;
runs E9 and E10 the ECO stage's own view after its second extraction (E10
with the port budgets resolved one corner at a time); trials E11 to E15 the
view of the second repair round (or of stage ``5_5_touch``) after its own
extraction, with both scan controls free, so that their setup figures
include shift paths that no sign-off mode times. Trials E8, L4 and L8
give the stage's view before repair and the global-route stage's view,
and trial K1 the tree stage's view after its repair, with placement
parasitics.

.. list-table:: Table 1. Runs
   :header-rows: 1
   :widths: 8 12 18 8 8 8 8 8 22 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - B1
     - before ``9731a93``
     - testbench, seven runs
     -
     -
     -
     -
     -
     -
     - Status Flag Lost on the Clear's Edge
   * - S1
     - ``af1116f``
     - unit synthesis, 2 to 8 directions
     -
     -
     -
     -
     -
     - see record
     - Trial Synthesis
   * - S2
     - ``af1116f``
     - ORFS synthesis
     -
     -
     -
     -
     -
     - 50,165 cells, 0.848 mm2
     - Trial Synthesis
   * - P1
     - before ``1301059``
     - detailed placement
     - -0.14
     - -0.24
     - -0.48
     -
     -
     - 54.6% of 4.60 mm2
     - Trial Netlist Placed
   * - P2
     - ``1301059``
     - detailed placement
     - -0.14
     - -0.24
     - -0.48
     -
     -
     - 55% of 4.60 mm2
     - Trial Netlist Placed
   * - P3
     - ``bb4b631``
     - detailed placement, clean checkout, CI steps
     - -0.14
     - -0.24
     - -0.48
     -
     -
     - 55% of 4.60 mm2
     - Trial Netlist Placed
   * - G1
     - ``d1946f2``
     - global route, not converged
     - -6.67
     - -1662
     - -2.35
     - 31,906
     -
     - clock trees added to P2
     - Clock Trees and Global Route
   * - G2
     - before ``5b95bd9``
     - global route, regions tiled
     - -1.57
     - -355
     - -0.53
     - 76
     -
     - 5.55 m of wire
     - First Pass
   * - G3
     - before ``5b95bd9``
     - global route, wire-limited repair
     - -1.17
     - -342
     - -1.09
     - 7,754
     -
     - 5.81 m of wire
     - First Pass
   * - G4
     - ``5b95bd9``
     - global route, repair stopped
     - -1.21
     - -331
     - -1.12
     - 73
     -
     - 5.46 m of wire
     - First Pass
   * - G5
     - ``83764e7``
     - global route with repair
     - -0.63
     - -26.5
     - -0.79
     - 146
     -
     - 57% after the tree
     - First Pass
   * - F1
     - ``83764e7``
     - GDS, whole sign-off on run G5
     - -0.79
     - -1.52
     - -0.13
     -
     - 2,072
     - 57%, 4.32 m of wire
     - First Pass
   * - T1
     - after ``6aadc0a``
     - timing of run G5 with the shift hold exception
     - -0.79
     - -1.52
     - -0.13
     -
     -
     -
     - Shift Hold and Clock Port Skew
   * - G6
     - ``1ae060b``
     - global route, stopped
     - -0.98
     - -319
     - -0.22
     - 1,923
     -
     - 57% after the tree
     - Closure Pass
   * - G7
     - ``cc925b3``
     - GDS (detailed route, final database)
     - -0.34
     - -15.3
     - -0.08
     - 0
     - 0 router violations
     - 57%, 4.27 m of wire
     - Closure Pass
   * - E1
     - ``cc925b3``
     - ECO stage on run G7, repair on extracted parasitics
     - -1.59
     - -916
     - +0.01
     - 0
     - 0 router violations
     - 57%
     - Closure Pass
   * - E2
     - ``ee03190``
     - ECO stage on run G7, repair on placement estimates
     - -1.50
     - -300
     - -0.02
     - 0
     - 0 router violations
     - 57%
     - Closure Pass
   * - F2
     - ``ee03190``
     - GDS, whole sign-off on run G7; cut off during DRC when the machine was shut down, so neither its report nor its record was kept
     - -0.23
     - -0.42
     - -0.09
     -
     - not finished
     - 57%, 4.27 m of wire
     - Closure Pass
   * - F3
     - ``66d1a1f``
     - ``make signoff`` from a clean clone, empty build folder: GDS, whole sign-off with ``--record``, own checks
     - -0.23
     - -0.42
     - -0.09
     - 0
     - clean (fails only on its stale pending row)
     - 57%, 4.27 m of wire
     - Repair Pass
   * - G8
     - ``0adc225``
     - run F3's placement with leaf buffers for registers on trunk nets, to detailed route
     - -0.22
     - -4.66
     - -0.13
     - 0
     - 0 router violations, 63 antenna nets
     - 57%
     - Repair Pass
   * - E4
     - ``66d1a1f`` and trial script
     - ECO on run F3's route with the three modes as scenes, stopped
     -
     -
     -
     -
     - DRT-1010 on 90 nets
     -
     - Repair Pass
   * - E5
     - ``66d1a1f`` and trial script
     - incremental ECO on run F3's route, one mode, stopped in detailed routing
     -
     -
     -
     -
     - DRT-1010 on 90 nets
     -
     - Repair Pass
   * - E6
     - ``0adc225``
     - incremental ECO stage on run G8 (functional constraints of the sign-off command, own extraction)
     - -0.22
     - -1.04
     - +0.004
     - 0
     - 0 router violations, 1 antenna net
     - 57%
     - Repair Pass
   * - E7
     - ``60575f2``
     - the ECO stage again on run E6's final database, trial, not adopted
     - -0.22
     - -1.45
     - +0.02
     - 0
     - 0 router violations, 0 antenna nets; 17 slew misses
     - 57%
     - Repair Pass
   * - F4
     - ``0adc225``
     - GDS of run E6, whole sign-off with ``--record``, own checks
     - -0.22
     - -0.88
     - +0.02
     -
     - clean
     - 57%
     - Repair Pass
   * - E8
     - ``e9683cf``
     - parasitics of new nets in the ECO stage, four probes on run G8's routed database, trial
     - -0.22
     - -4.66
     -
     -
     -
     -
     - Release Pass
   * - L4
     - ``e9683cf`` with ``sg13g2_buf_4`` leaves
     - clock trees and global route on run G8's placement, trial
     - -0.79
     - -16.9
     - -0.11
     - 0
     -
     - 56%
     - Release Pass
   * - L8
     - ``e9683cf`` with ``sg13g2_buf_8`` leaves
     - clock trees and global route on run G8's placement, trial (the tree of ``ab190f4``)
     - -0.75
     - -15.4
     - -0.13
     - 0
     -
     - 56%
     - Release Pass
   * - E9
     - ``ab190f4``
     - ECO stage on run G8's routed database, preview
     - -0.12
     - -1.57
     - +0.005
     - 0
     - 0 router violations, 0 antenna nets
     - 57%
     - Release Pass
   * - F5
     - ``ab190f4``
     - sign-off command on run E9's GDS, ``--only antenna,electrical,slack,clocks,routing``
     - -0.14
     - -0.88
     - met
     -
     -
     - 57%
     - Release Pass
   * - R1
     - ``ab190f4``
     - ``make signoff`` from a clean clone, empty build folder: GDS, whole sign-off with ``--record``, own checks beside it
     - -0.41
     - -5.47
     - -0.038
     - 0
     - clean
     - 56%
     - Release Pass
   * - E10
     - ``c614c27``
     - ECO stage on run R1's routed database, port budgets one corner at a time
     - -0.41
     - -11.7
     - -0.070
     - 0
     - 0 router violations, 0 antenna nets
     - 56%
     - Release Pass
   * - F6
     - ``c614c27``
     - sign-off command on run E10's GDS, ``--only antenna,electrical,slack,clocks,routing``
     - -0.41
     - -5.35
     - -0.11
     -
     -
     - 56%
     - Release Pass
   * - E11
     - ``7d67b16``
     - second repair round on run E10's ECO database: the ECO stage's own repairs again (-1.10 ns with both scan controls low)
     - -2.04
     - -5,512
     - +0.008
     - 0
     - 0 router violations, 0 antenna nets
     - 56%
     - Resize Pass
   * - E12
     - ``fd91dd5``
     - second repair round: design rules by sizing, setup by sizing and pin swaps
     - -0.14
     - -5.85
     - +0.038
     - 0
     - 0 router violations, 0 antenna nets
     - 56%
     - Resize Pass
   * - F8
     - ``fd91dd5``
     - sign-off command on trial E12's GDS, ``--only antenna,electrical,slack,clocks,routing``
     - -0.12
     - -0.12
     - +0.023
     - 
     - 
     - 56%
     - Resize Pass
   * - E13
     - ``bf1d1c1``
     - second repair round with a 0.2 ns setup margin and buffers beside weak drivers
     - -0.16
     - -6.54
     - +0.041
     - 0
     - 0 router violations, 0 antenna nets
     - 56%
     - Resize Pass
   * - F9
     - ``bf1d1c1``
     - sign-off command on trial E13's GDS, ``--only antenna,electrical,slack,clocks,routing``
     - +0.15
     - 0
     - +0.023
     - 
     - 
     - 56%
     - Resize Pass
   * - E14
     - ``3d68c14``
     - stage ``5_5_touch`` on trial E13's database
     - -0.16
     - -6.56
     - +0.041
     - 0
     - 0 router violations, 0 antenna nets
     - 56%
     - Resize Pass
   * - F10
     - ``3d68c14``
     - sign-off command on trial E14's GDS, ``--only antenna,electrical,slack``
     - +0.15
     - 0
     - +0.023
     - 
     - 
     - 56%
     - Resize Pass
   * - R2
     - ``3d68c14``
     - ``make gds`` from an empty build folder (``7d67b16`` through stage ``5_3_eco``, then ``bf1d1c1`` and ``3d68c14`` from the changed stage on), then ``make signoff``
     - +0.15
     - 0
     - +0.023
     - 0
     - clean; 0 router violations, 0 antenna nets
     - 56%
     - Resize Pass
   * - K1
     - after ``d6f9823``
     - clock trees on run R2's detailed placement with each clock gate moved to the centroid of its clock pins, trial
     - -0.04
     - -0.06
     - -0.03
     -
     -
     - 
     - Release 1.0
   * - R3
     - ``d6f9823``
     - ``make signoff`` once from a clean clone with an empty build folder
     - +0.035
     - 0
     - +0.033
     - 0
     - clean; 0 router violations, 0 antenna nets
     - 56%
     - Release 1.0
   * - E15
     - after ``6c93651``
     - stages ``5_4_resize`` and ``5_5_touch`` with the shared design-rule pass on run R3's ECO database, trial
     - -0.57
     - -21.1
     - +0.030
     - 0
     - 0 router violations, 0 antenna nets
     - 56%
     - Release 1.0
   * - F11
     - after ``6c93651``
     - sign-off command on trial E15's GDS, ``--only antenna,electrical,slack``
     - +0.035
     - 0
     - +0.033
     -
     -
     - 56%
     - Release 1.0
   * - R4
     - ``964d380``
     - ``make signoff`` once from a clean clone with an empty build folder
     - +0.15
     - 0
     - +0.023
     - 0
     - clean; 0 router violations, 0 antenna nets
     - 56%
     - Runs R4 and R5
   * - R5
     - ``5f46f53``
     - ``make signoff`` once from a clean clone with an empty build folder, the release run
     - +0.15
     - 0
     - +0.023
     - 0
     - clean; 0 router violations, 0 antenna nets
     - 56%
     - Runs R4 and R5
   * - T1
     - after ``6d4c12b``
     - trial: new RTL and spare cells through release 1.0's tree stage (placement parasitics)
     - -0.03
     - -0.24
     - +0.015
     -
     -
     - 55%
     - Run R6, section 4
   * - R6
     - ``3355419``
     - ``make signoff`` once from a clean clone with an empty build folder, the release run of release 1.1
     - -0.14
     - -0.23
     - +0.037
     - 0
     - clean; 0 router violations, 0 antenna nets
     - 57%
     - Run R6
   * - P4
     - after ``6aadc0a``
     - detailed placement, CI steps side by side
     - -0.01
     - -0.05
     - -0.48
     -
     -
     - 55% of 4.60 mm2
     - CI Steps Side by Side
   * - F13
     - after ``5285b7e``
     - stage ``5_7_fix`` on run R6's ``5_6_touch.odb``, later capture clocks to a +0.10 ns target; the flow's view after its routing
     - +0.11
     - 0
     - +0.051
     - 0
     - 3 pins over a capacitance margin
     - 57%
     - Run R7, section 2
   * - F14, F15
     - after ``5285b7e``
     - stage ``5_7_fix`` with a stranded antenna diode taken out, target +0.20 ns; the antenna repair after routing stopped with a segmentation fault in both
     -
     -
     -
     -
     -
     -
     - Run R7, section 2
   * - F16
     - after ``5285b7e``
     - stage ``5_7_fix`` (diode moved beside its driver, target +0.20 ns) and a third design-rule pass on run R6's database; sign-off command ``--only slack,electrical``
     - +0.16
     - 0
     - +0.050
     - 0
     - no pin over a margin
     - 57%
     - Run R7, section 2
   * - F17
     - ``6c372b0`` (scripts as committed)
     - as F16 with a +0.36 ns target; sign-off command ``--only slack,electrical``
     - +0.23
     - 0
     - +0.050
     - 0
     - no pin over a margin
     - 57%
     - Run R7, section 2
   * - R7
     - ``6c372b0``
     - ``make signoff`` once from a clean clone with an empty build folder, the release run of release 1.1
     - +0.23
     - 0
     - +0.050
     - 0
     - clean; 0 router violations, 0 antenna nets
     - 57%
     - Run R7
   * - R8
     - ``6c372b0``
     - ``make signoff`` once from a clean clone with an empty build folder on another machine, rebuild of release 1.1
     - +0.23
     - 0
     - +0.050
     - 0
     - clean; run R7's databases byte for byte
     - 57%
     - Run R8
   * - M1
     - before ``a746c0d``
     - metal change on run R8's ``6_final.odb``, repeaters every 390 um
     -
     -
     -
     - 0
     - 0 router violations, 3 antenna nets
     - 57%
     - Trials M1 to M3
   * - M2
     - before ``a746c0d``
     - metal change, repeaters every 196 um
     - +0.199
     - 0
     - +0.0496
     - 0
     - 0 router violations, 0 antenna nets
     - 57%
     - Trials M1 to M3
   * - M3
     - ``a746c0d`` (comments differ)
     - metal change, stall term beside the ``tvalid`` input buffer; sign-off command's logic and timing checks
     - +0.231
     - 0
     - +0.0496
     - 0
     - 0 router violations, 0 antenna nets; ``frozen`` passes
     - 57%
     - Trials M1 to M3
   * - R9
     - ``a746c0d``
     - ``make signoff`` once from a clean clone with an empty build folder, first release run of release 1.2; its recorded sign-off run killed for memory beside a ``--release`` run
     - +0.231
     - 0
     - +0.0496
     - 0
     - ``--release`` clean; base and metal databases as run R7's and trial M3's
     - 57%
     - Run R10, section 1
   * - R10
     - ``cba0cb3``
     - ``make signoff`` once from a clean clone with an empty build folder on a new machine, the release run of release 1.2, then ``--release``
     - +0.231
     - 0
     - +0.0496
     - 0
     - clean; 0 router violations, 0 antenna nets; base as run R7's, ``7_1_metal.odb`` as trial M3's
     - 57%
     - Run R10
   * - N6
     - ``88fe06c``
     - tree stage and global route on release 1.1's placement; clk 2.451 ns insertion and 0.397 ns skew after global routing (2.529 and 0.276 ns at the tree stage)
     - -0.640
     - -25.76
     - -0.008
     - 0
     -
     - 56%
     - Trials N1 to N7
   * - W1
     - ``1d6375a``
     - workload power of run R10's final database split by unit and class, 194.23 mW
     -
     -
     -
     -
     -
     -
     - Run W1
   * - H3
     - ``b6d0597``
     - detailed placement of the new line-buffer RTL with the head latches of chain 0; shift passes with both clock offsets
     -
     -
     -
     -
     -
     -
     - Trials H1 to H3
   * - Q1
     - ``a433390``
     - detailed placement and global route of the new line-buffer RTL with the region-edge fix (legalization 0.17e6 um, +4% HPWL, against 1.93e6 um and +53%)
     - -0.755
     -
     - -0.348
     - 0
     -
     -
     - Trial Q1
   * - A1
     - ``d6bfdf8``
     - release 1.3's RTL and flow to global route with the new tree; clk 2.446 ns insertion and 0.384 ns skew; workload peak 168.17 mW
     - -0.448
     - -29.15
     - -0.013
     - 0
     -
     - 56%
     - Trial A1
   * - A2
     - ``bce2366``
     - trial A1's tree with the new repair chain: repair at global route in every mode and corner, detailed route (0 violations), the ECO stage and the design-rule pass (hold +0.050 ns, 14 pins over the design-rule margin, one capture output at 0.3757 of 0.30 pF); workload peak 168.38 mW at global route
     - +0.315
     - 0
     - +0.050
     - 0
     - 0
     - 57%
     - Trial A2
   * - W2
     - ``48a4f3f``
     - peak power and grid of a final database of release 1.3 (built from ``5510029``) on estimated and on extracted parasitics: workload 168.32 and 175.08 mW, MBIST 141.89 and 147.01 mW; drop 11.51 mV at most; VSS Metal1 at 83.3% of its DC limit against the bar of 70%
     -
     -
     -
     -
     -
     -
     - Run W2
   * - A3
     - ``5510029``
     - release 1.3's RTL with the first form of the handshake mend, from an empty build folder to the GDS; one capture output over its limit after the design-rule pass (0.3038 of 0.30 pF), its antenna diodes left on the flip-flop's net
     - +0.026
     - 0
     - +0.051
     - 0
     - 0
     - 57%
     - Trials A3 to A5
   * - A4
     - ``2f983be``
     - the tree stage of ``318643b`` with every wire cut at 1,000 um at global route: 895 buffers on 752 nets, second round stopped on GRT-0232
     -
     -
     -
     -
     -
     -
     - Trials A3 to A5
   * - A5
     - ``a2b27ab``
     - the same tree with diodes behind their loads' buffers: 0 pins over a design-rule margin; sign-off command 28 passed, crossings failed (bypassed resets in shift, an acknowledge synchronizer's first stage ahead of a lockup latch); repair sessions read 1,095 tree nets without wire
     - +0.338
     - 0
     - +0.050
     - 0
     - 0
     - 57%
     - Trials A3 to A5
   * - R11
     - ``d3c1eb1``
     - release run of release 1.3: ``make signoff`` from a clean checkout in a build folder that started empty (stages from global placement on at ``8c3abbf``), then ``--release``; SIGNOFF PASS, 29 checks pass, ``--release`` 30; sign-off power 148.16 mW; clk 2.473 ns insertion, 0.370 ns skew
     - +0.349
     - 0
     - +0.051
     - 0
     - 0
     - 57%
     - Run R11
   * - R12
     - ``8ca9b16``
     - release run of release 1.3.1 (documents and one comment on release 1.3): ``make signoff`` from a clean checkout in a build folder that started empty (stages at ``9564e71``), then ``--release``; every database and the GDS digest equal run R11's; SIGNOFF PASS, 29 checks pass, ``--release`` 30; 54 of 54 own verdicts pass
     - +0.349
     - 0
     - +0.051
     - 0
     - 0
     - 57%
     - Run R12
   * - R13
     - ``225df79``
     - release run of release 1.3.2 (two comments on release 1.3.1): ``make signoff`` from a clean checkout in a build folder that started empty, then ``--release``; every database and the GDS digest equal runs R11's and R12's; SIGNOFF PASS, 29 checks pass, ``--release`` 30; 54 of 54 own verdicts pass
     - +0.349
     - 0
     - +0.051
     - 0
     - 0
     - 57%
     - Run R13

Own checks on the placed netlist are recorded in Own Checks on the Placed
Netlist (runs C1 and C2): the reset X check and the netlist MBIST pass, the
scan shift fails on chain 7 in C1 and passes in C2 once falling-edge
flip-flops head their chains, and the shift with offset clock ports fails in
both. On run G5's final database (First Pass, section 6) the scan shift, the
shift with offset clock ports, the netlist MBIST and the reset X check pass,
and the IR check fails.

2 Sign-off command
==================

The sign-off command has been run with ``--only`` on the sources, with
``--early`` on the placed database, and whole on run G5's layout (run F1,
with ``--record``, which wrote ``runs/signoff.csv``). Table 2 gives the
verdicts.

.. list-table:: Table 2. Sign-off checks run so far
   :header-rows: 1

   * - Checks
     - Commit
     - Verdict
     - Figures
   * - lock, design, bench
     - ``148b92e``
     - pass, 14 of 14 bench items, nine runs
     - ``bench_pixels_per_clock`` 2, ``bench_excess_latency_clocks`` 31
   * - mutants
     - ``f419256``
     - pass, 26 of 30 and 19 of 20
     - five survivors
   * - mutants
     - ``148b92e``
     - pass
     - five survivors: the window's shift-gate enable stuck at 1, bit 4 of the knee compare in gain merge, a gradient bit of white reconstruction, and two resets of datapath registers that are always loaded before use
   * - mutants, bench of ``7509317``
     - ``7509317``
     - pass
     - three survivors; that bench took over 25 minutes to build and was reverted
   * - lock, design, bench, mutants
     - ``7f87307``
     - pass, bench 74 s, mutants 211 s
     - the same tests with a one-minute build; three survivors, none of which can change an output: two resets of registers always loaded before use, and a gradient compared only against the unused directions' all-ones value
   * - coverage
     - ``9731a93``
     - pass, 3 of 3 items
     - 17 points uncovered, 12 of them in direction codes that two directions switch off
   * - early, on the detailed placement
     - ``148b92e``
     - partial: sdc, constrained and exceptions pass in every mode
     - 75,333 timed endpoints, 13 exceptions
   * - lock, design, bench, mutants, coverage, flow to placement, early, floorplan check (CI steps, clean checkout)
     - ``5b95bd9``
     - pass, 6 of 6 steps
     - coverage 98.5% of lines and 96.1% of branches; mutants at a second draw (``--seed 2``) 26 of 30
   * - lock, design, bench, mutants, coverage, bench on a deeper color pipeline, flow to placement, early, floorplan checks (CI steps side by side, run P4)
     - after ``6aadc0a``
     - pass, 7 of 7 steps in 1,543 s
     - ``bench_color_window_to_rgb_clocks`` 11; mutants 28 of 30 and 19 of 20
   * - every check, on run G5 (run F1)
     - ``83764e7``
     - SIGNOFF FAIL, 23 checks pass
     - routing, antenna, drc, lvs, slack and electrical fail and stand in the pending list
   * - slack, on run G5 (run T1, before)
     - ``6aadc0a``
     - open: slack
     - shift hold -2.28 ns slow, from the TAP's MBIST request into its ``clk`` synchronizer
   * - slack, exceptions, constrained, on run G5 (run T1, after)
     - after ``6aadc0a``
     - open: slack; exceptions and constrained pass
     - shift hold -0.016 ns fast on 8 scan paths; 14 exceptions over 541 endpoints
   * - every check, on run G7's scripts from a clean clone (run F3, ``make signoff``)
     - ``66d1a1f``
     - SIGNOFF FAIL, 21 checks pass
     - routing, drc and lvs fail only on stale pending rows, clocks on 470.11 ps of clock slew; antenna, slack and electrical open
   * - every check, on run E6 (run F4)
     - ``0adc225``
     - SIGNOFF OPEN, 26 checks pass
     - antenna (1 net), slack (setup -0.217 ns func, -0.114 ns bist) and electrical (7 slew, 14 capacitance, 1 fanout pins) open; DRC, LVS, routing and clocks pass
   * - antenna, electrical, slack, clocks, routing on run E9 (run F5)
     - ``ab190f4``
     - no sign-off (``--only``); antenna fails only on its stale pending row
     - setup -0.137 ns func (13 endpoints, all from ``m_axis_tready``), -0.124 ns bist; 2 slew, 4 capacitance, 1 fanout pins
   * - every check, from a clean clone (run R1, ``make signoff``)
     - ``ab190f4``
     - SIGNOFF FAIL, 25 checks pass
     - antenna fails only on its stale pending row; slack (setup -0.406 ns func, hold -0.038 ns func and bist) and electrical (1 slew, 6 capacitance, 1 fanout pins) open; DRC, LVS, routing and clocks pass
   * - antenna, electrical, slack, clocks, routing on run E10 (run F6)
     - ``c614c27``
     - no sign-off (``--only``); antenna, clocks and routing pass
     - setup -0.411 ns func (35 endpoints), hold -0.114 ns func; 1 slew, 7 capacitance, 1 fanout pins
   * - antenna, electrical, slack, clocks, routing on trial E12 (run F8)
     - ``fd91dd5``
     - no sign-off (``--only``); antenna, clocks and routing pass, electrical fails only on its stale pending row
     - setup -0.124 ns func on 1 endpoint (``u_white_recon/gradient_1[16]``); hold met in every mode and corner; no slew, capacitance or fanout pin over
   * - antenna, electrical, slack, clocks, routing on trial E13 (run F9)
     - ``bf1d1c1``
     - no sign-off (``--only``); slack fails only on its stale pending row
     - setup +0.153 ns func, hold +0.023 ns fast; 1 capacitance pin over (``captured[61]`` of ``u_merged_linebuf/u_lower_even``, 301.5 fF, limit 300)
   * - antenna, electrical, slack on trial E14 (run F10)
     - ``3d68c14``
     - no sign-off (``--only``); all three pass
     - setup +0.153 ns func, +0.165 ns bist; hold +0.023 ns fast; ``A_DOUT[30]`` 63.82 fF (limit 64)
   * - every check, ``make signoff`` (run R2)
     - ``3d68c14``
     - SIGNOFF PASS, 28 checks pass; lock, frozen, rebuilt, levels, faults and record not applicable
     - setup +0.153 ns func, +0.165 ns bist; hold +0.023 ns fast; no slew, capacitance or fanout pin over; DRC clean, LVS match; drop 9.01 mV (0.75%)
   * - every check, ``make signoff`` once from a clean clone with an empty build folder (run R3, the release run)
     - ``d6f9823``
     - SIGNOFF FAIL, 28 checks pass (lock included); electrical fails; frozen, rebuilt, levels, faults and record not applicable
     - setup +0.035 ns func and bist; hold +0.033 ns fast; 2 slew pins on one net (3.005 ns, limit 2.507) and 1 capacitance pin (``captured[29]``, 301.1 fF, limit 300); DRC clean, LVS match; drop 9.01 mV (0.75%)
   * - antenna, electrical, slack on trial E15 (run F11)
     - after ``6c93651``
     - no sign-off (``--only``); antenna and slack pass, electrical fails
     - setup +0.035 ns, hold +0.033 ns fast; the slew of run R3 is gone; ``captured[29]`` 301 fF (limit 300)
   * - every check, ``make signoff`` once from a clean clone with an empty build folder (run R4)
     - ``964d380``
     - SIGNOFF FAIL, 28 checks pass (lock included); electrical fails only on its stale pending row; frozen, rebuilt, levels, faults and record not applicable
     - setup +0.153 ns func, +0.165 ns bist; hold +0.023 ns fast; no slew, capacitance or fanout pin over; DRC clean, LVS match; drop 9.01 mV (0.75%); run R2's figures to the last digit
   * - every check, ``make signoff`` once from a clean clone with an empty build folder (run R5, the release run)
     - ``5f46f53``
     - SIGNOFF PASS, 29 checks pass (lock included); frozen, rebuilt, levels, faults and record not applicable
     - setup +0.153 ns func, +0.165 ns bist; hold +0.023 ns fast; no slew, capacitance or fanout pin over; DRC clean, LVS match; drop 9.01 mV (0.75%); the same layout as run R4, and run R2's figures
   * - every check, ``make signoff`` once from a clean clone with an empty build folder (run R6, the release run of release 1.1)
     - ``3355419``
     - SIGNOFF FAIL, 27 checks pass (lock included); slack and electrical fail; frozen, rebuilt, levels, faults and record not applicable
     - setup -0.138 ns func (3 endpoints), +0.075 ns bist; hold +0.037 ns fast; 9 slew pins on one BIST command net (2.714 ns, limit 2.507); DRC clean, LVS match; drop 9.06 mV (0.75%)
   * - electrical, slack on trial F12 (stage ``5_7_fix`` on run R6's database)
     - ``5285b7e``
     - no sign-off (``--only``); electrical fails only on its pending row, which then matches nothing; slack open
     - setup -0.057 ns func on 2 endpoints; no slew, capacitance or fanout pin over
   * - electrical, slack on trial F16 (stages ``5_7_fix`` and ``5_8_touch`` on run R6's database, +0.20 ns target)
     - after ``5285b7e``, run R6's two pending rows taken out
     - no sign-off (``--only``); both pass
     - setup +0.164 / +0.235 / +0.223 ns func / shift / bist at the slow corner; hold +0.050 ns fast
   * - electrical, slack on trial F17 (as F16, +0.36 ns target)
     - ``6c372b0``
     - no sign-off (``--only``); both pass
     - setup +0.231 / +0.336 / +0.339 ns func / shift / bist at the slow corner; hold +0.050 ns fast; closest capacitance 56.8 fF of 64 at an SRAM output (flow's view)
   * - every check, ``make signoff`` once from a clean clone with an empty build folder (run R7, the release run of release 1.1), then ``--release`` on its build folder
     - ``6c372b0``
     - SIGNOFF PASS, 29 checks pass (lock included); frozen, rebuilt, levels, faults and record not applicable; ``--release``: SIGNOFF PASS, 30 checks pass
     - setup +0.231 / +0.339 / +0.336 ns func / bist / shift; hold +0.050 ns fast; no slew, capacitance or fanout pin over; DRC clean, LVS match; drop 9.07 mV (0.76%); trial F17's databases
   * - every check, ``make signoff`` once from a clean clone with an empty build folder on another machine (run R8, rebuild of release 1.1), then ``--release`` on its build folder
     - ``6c372b0``
     - SIGNOFF PASS, 29 checks pass; ``--release``: SIGNOFF PASS, 30 checks pass
     - run R7's databases and recorded figures
   * - frozen, equiv, rtl, structure, crossings, size on trial M3
     - before ``a746c0d``
     - no sign-off (``--only``); all six pass
     - ``frozen``: base layers, ports, pins, pin order, outline and TopVia1 to TopMetal2 unchanged, 0 cells added, removed, resized or moved, 73 nets rerouted; synthesized cells 53,887
   * - antenna, routing, parasitics, electrical, corners, slack, clocks on trial M3
     - before ``a746c0d``
     - no sign-off (``--only``); all seven pass
     - setup +0.231 ns func, +0.339 ns bist, +0.336 ns shift (``make metal-timing``)
   * - every check, ``make signoff`` once from a clean clone with an empty build folder (run R9, first release run of release 1.2), with ``--release`` beside it
     - ``a746c0d``
     - recorded run killed for memory, no verdict; ``--release``: SIGNOFF PASS, 31 checks pass
     - ``frozen``, ``equiv``, ``rtl``, DRC and LVS pass
   * - every check, ``make signoff`` once from a clean clone with an empty build folder on a new machine (run R10, the release run of release 1.2), then ``--release`` on its build folder
     - ``cba0cb3``
     - SIGNOFF PASS, 30 checks pass; rebuilt, levels, faults and record not applicable; ``--release``: SIGNOFF PASS, 31 checks pass
     - setup +0.231 / +0.339 / +0.336 ns func / bist / shift; hold +0.0496 ns fast; ``frozen`` 0 changes on release 1.1's base layers, ports, pins, pin order, outline and TopVia1 to TopMetal2; ``equiv`` and ``rtl`` on the changed RTL; DRC clean, LVS match; drop 9.08 mV (0.76%)
   * - every check, ``make signoff`` from a clean checkout in a build folder that started empty (run R11, the release run of release 1.3), then ``--release`` on its build folder
     - ``d3c1eb1``
     - SIGNOFF PASS, 29 checks pass; frozen, rebuilt, levels, faults and record not applicable; ``--release``: SIGNOFF PASS, 30 checks pass
     - setup +0.349 / +0.378 / +0.880 ns func / bist / shift; hold +0.051 ns fast; DRC clean, LVS match; drop 8.54 mV (0.71%); sign-off power 148.16 mW
   * - every check, ``make signoff`` from a clean checkout in a build folder that started empty (run R12, the release run of release 1.3.1), then ``--release`` on its build folder
     - ``8ca9b16``
     - SIGNOFF PASS, 29 checks pass; frozen, rebuilt, levels, faults and record not applicable; ``--release``: SIGNOFF PASS, 30 checks pass
     - run R11's databases, GDS digest and recorded figures
   * - every check, ``make signoff`` from a clean checkout in a build folder that started empty (run R13, the release run of release 1.3.2), then ``--release`` on its build folder
     - ``225df79``
     - SIGNOFF PASS, 29 checks pass; frozen, rebuilt, levels, faults and record not applicable; ``--release``: SIGNOFF PASS, 30 checks pass
     - run R11's databases, GDS digest and recorded figures
