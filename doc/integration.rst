.. =============================================================================
.. integration.rst
.. Integration notes for the chip team
.. =============================================================================

#####################################
Meadowfoam-DMS Integration Notes
#####################################

1 Block
=======

Meadowfoam-DMS (``meadowfoam``) is a flat hard block for the sensor's logic
die, one per chip. It contains about 50,000 cells after the trial synthesis
and ten ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros and runs from one 1.2 V
supply (``VDD``, ``VSS``). The die is 1,831.20 x 2,570.40 um from the trial
synthesis until RTL freeze fixes it, and the LEF abstract gives the final
outline. The west
edge faces the readout and the downstream ISP, which both connect there, and
the east edge lies under the chip's TopMetal2 core straps. Ports and
registers are specified in Meadowfoam-DMS Interface, and function, floorplan
and grid in Meadowfoam-DMS Demosaic, Specification.

2 Clocks
========

Table 1 lists the clocks that the chip delivers to the block.

.. table:: Table 1. Clocks

   ===============  ===========  ==============================================================
   Clock            Frequency    Source
   ===============  ===========  ==============================================================
   ``clk``          115 MHz      core clock of the chip
   ``axil_aclk``    57.5 MHz     ``clk`` divided by two in the chip, rising edges aligned
   ``tck``          20 MHz       test access port, asynchronous to both
   ===============  ===========  ==============================================================

The block times ``clk`` and ``axil_aclk`` as one synchronous pair and
balances its two trees to one insertion delay. The chip must deliver them
with aligned rising edges, and its timing with the block's Liberty model
covers the skew between the two pins. Only the MBIST handshake crosses
between ``tck`` and ``clk``, through synchronizers, so ``tck`` may stop
whenever the TAP is idle. MBIST runs on ``clk`` at 115 MHz. In scan shift all
three clock ports take one tester clock (section 6).

3 Resets and power-up
=====================

The three resets are active low and are asserted asynchronously. ``rst_n``
and ``axil_aresetn`` each pass a reset synchronizer, so their domains leave
reset synchronously, and most registers of a domain take the reset on a
clock edge. The clock of a domain must therefore run while its reset is
asserted. ``trst_n`` resets the TAP directly, without a ``tck`` edge. Table 2
gives the power-up order.

.. table:: Table 2. Power-up order

   ====  ==========================================================================================
   Step  Action
   ====  ==========================================================================================
   1     Hold ``rst_n``, ``axil_aresetn`` and ``trst_n`` low while the supply ramps.
   2     Start ``clk`` and ``axil_aclk``, and keep the resets low for at least four edges of each.
   3     Release ``axil_aresetn`` and program the registers.
   4     Release ``rst_n``. ``s_axis_tready`` rises within four ``clk`` edges.
   5     Run MBIST if wanted (section 7), then start the readout with a start of frame.
   ====  ==========================================================================================

Steps 3 and 4 may be swapped. A frame takes its settings when its start of
frame is accepted, and a frame started before the registers are programmed
uses their reset values (1,920 x 1,280). ``trst_n`` is released only when the
TAP is used and is otherwise held low. What each reset does alone is given in
the interface document, section 5.

4 Supply taps
=============

The block has five taps on each rail, all TopMetal1 pins on the east edge.
The chip must connect every one of the ten taps to its TopMetal2 core straps,
because the grid and its IR budget assume all five taps of a rail. Table 3
gives the tap heights above the south core edge, with ``H`` the core height
(2,540.16 um from the trial synthesis).

.. list-table:: Table 3. Supply taps
   :header-rows: 1

   * - Tap
     - Height
     - From the trial synthesis
   * - South-east corner
     - 0
     - 0
   * - One quarter
     - ``H`` / 4
     - 635 um
   * - One half
     - ``H`` / 2
     - 1,270 um
   * - Three quarters
     - 3 ``H`` / 4
     - 1,905 um
   * - North-east corner
     - ``H``
     - 2,540 um

At each height the ``VDD`` and ``VSS`` pins lie side by side at the same
height, ``VDD`` on the inner trunk (x = 1,767.12 to 1,787.12 um) and ``VSS``
on the outer one (x = 1,791.12 to 1,811.12 um), and the LEF abstract gives
their exact positions. A chip strap on TopMetal2 that runs east-west can
therefore reach only one rail's tap at a given height from one side: ``VSS``
from the east edge and ``VDD`` from the west, or the two rails at heights
offset within the 20 um of the pins. A tap pin is as wide as its trunk (at least 20 um) and 20 um long.
An inner tap carries up to about 37 mA at 1.25 times peak power (estimate),
which needs at least 6 TopVia2 cuts under 70% of the kit's limit of 10 mA a
cut. A full array over the 20 x 20 um overlap holds 100 cuts and keeps the
via drop under 1 mV, and it should be used.

The block's grid covers 21% of the die on TopMetal1, under the kit's global
minimum density of 25% (TM1.c), so the chip's fill must add TopMetal1 over
the block outside the grid, where the abstract leaves it free.

The block's IR budget of 2% counts from its taps. The drop of the chip's own
grid up to the taps adds to it and must come from the chip's share. The block
draws nothing on TopMetal2, so the chip may route straps across it anywhere.

5 TAP
=====

The TAP is an IEEE 1149.1 controller with the IDCODE (0x1D35A001), BYPASS and
MBIST instructions and a 4-bit instruction register. It has no boundary-scan
register, because every port of the block connects to logic on the same die
and none reaches a pad, so boundary scan belongs to the chip's pad ring. For
the same reason it lacks SAMPLE/PRELOAD and EXTEST and is not a chip-level
TAP. The chip reaches it through its own TAP, for example by a TAP linking
module or by chaining ``tap_tdi`` and ``tap_tdo`` after the chip's TAP.
``tap_tdo`` changes on the falling edge of ``tck`` and is driven to 0 outside
Shift-IR and Shift-DR, because the block has no output enable. The TAP ports
are timed with 20 ns of external delay at the pin.

6 Scan
======

Every register is in one of eight scan chains, balanced to within one
flip-flop and stitched by location, from ``scan_in[7:0]`` to
``scan_out[7:0]``. Clock gates take ``scan_enable`` on their test input. With
``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``axil_aresetn`` act directly, and both memory enables of every macro are
held low. The macros are covered by MBIST instead. Table 4 gives the modes.

.. table:: Table 4. Test modes

   ===========  ==============  ================  ============================================
   Mode         ``scan_mode``   ``scan_enable``   Clocks
   ===========  ==============  ================  ============================================
   Functional   0               0                 Table 1
   MBIST        0               0                 Table 1
   Shift        1               1                 one 40 ns waveform on all three clock ports
   Capture      1               0                 the same 40 ns waveform
   ===========  ==============  ================  ============================================

The chains pass from ``tck`` to ``clk`` and from ``clk`` to ``axil_aclk``
through lockup latches. The chip may bring the tester clock to the three
clock ports with the skew that the specification allows in section 6.2, where
the shift cycle that the tester must keep is also given. Scan inputs and
outputs are budgeted at 40% of the 40 ns period. The functional, shift and
MBIST modes are signed off. Capture is not a separate sign-off mode, and its
paths are the functional paths at the 40 ns period. In capture, the first
stage of the MBIST request synchronizer from ``tck`` to ``clk`` can take the
request launched on the same tester edge, so pattern generation must treat
it as unknown.

7 Memory BIST
=============

One sequencer runs March C- on all ten macros at once. A run is started by
writing 1 to ``MBIST_CONTROL.START`` or by shifting 1 into bit 0 of the
MBIST data register of the TAP. ``MBIST_STATUS`` and the same data register
give ``BUSY``, ``DONE``, ``PASS`` and one ``FAIL`` bit a macro, indexed as
in the interface document (Table 4 there). A run completes within 5,200
``clk`` cycles (45.2 us at 115 MHz). It needs ``clk`` running and ``rst_n``
high, and it does not wait for ``m_axis_tready``.

A run discards the pixels in the pipeline, holds ``s_axis_tready`` low until
it ends, and then waits for a start of frame. It is therefore run at power-up
or between frames in test. A run is one of the two peak cases of the supply,
and the ``bist`` constraints time it at 115 MHz.

8 Readout and ISP
=================

The block takes two pixels a clock and gives two a clock, with a latency of
four line times plus at most 40 clocks, the same in every frame while
``m_axis_tready`` is high. Table 5 gives what the block expects of the
readout and the ISP, and what they see.

.. table:: Table 5. Stream behavior

   ==============================================  ===================================================================
   Condition                                       Behavior
   ==============================================  ===================================================================
   Line length and frame height                    16 to 1,920 pixels, even, and 4 to 1,280 lines, as programmed
   Line starts within a frame                      at most two clocks later than the frame's longest line period
   No vertical blanking                            no backpressure on the readout
   Blanking of four line times or more             no backpressure on the readout
   Blanking of under four line times               a start of frame that meets a flush line waits for its last beat,
                                                   at most one line length in beats (960 clocks at 1,920 pixels)
   New line length or frame height                 ``s_axis_tready`` low at the next start of frame until four flush
                                                   lines of the old geometry have run
   ``m_axis_tready`` low                           the output stage buffers two beats, then the pipeline stalls and
                                                   ``s_axis_tready`` falls on the next clock
   MBIST run                                       ``s_axis_tready`` low until the run ends
   ==============================================  ===================================================================

The line period is measured from one accepted first beat of a line to the
next. The readout must hold a beat while ``s_axis_tready`` is low, as
AXI4-Stream requires.

9 Hand-off views
================

The repository builds the hand-off views from its own sources with make.
Table 6 lists them.

.. table:: Table 6. Hand-off views

   =============================  ======================================================================
   View                           Contents
   =============================  ======================================================================
   GDS                            signed-off layout of the block
   LEF abstract                   outline, signal pins, tap pins, obstructions on Metal1 to TopMetal1
   Liberty                        timing model of the block at the slow and fast corners
   Netlist                        Verilog after routing, with the scan chains and the ten macros
   SPEF                           parasitics extracted from the routed block, one file a corner
   SDC                            one file for each mode (``func``, ``shift``, ``bist``)
   Pin file                       pin order and positions on the west and south edges
   IR and current-density maps    both peak cases at 1.25 times peak, with the grid's pitches and widths
   =============================  ======================================================================

Figures in these notes marked as estimates rest on the typical Liberty models
and, for power, on the planned logic load. The signed-off views replace them.

10 Figures of the latest layout
===============================

Table 7 gives what the project's own checks measured on the latest routed
block (run R2: ``make signoff`` at commit ``3d68c14``, in a build folder
that ``make`` filled from empty at the commits before it, restarting from
each changed stage). The README gives the sign-off command's verdict on it
and lists what stays open.

.. table:: Table 7. Measured figures, run R2

   ==============================================  ===================================================================
   Figure                                          Value
   ==============================================  ===================================================================
   Peak power, typical corner, workload            195.06 mW (clock tree 27.73 mW, macros 88.00 mW)
   Peak power, typical corner, MBIST on all ten    143.35 mW (clock tree 23.00 mW, macros 86.18 mW)
   Static drop at 1.25 times the workload peak     10.24 mV on VDD, 11.41 mV on VSS, the five taps a rail as sources
   Static drop at 1.25 times the MBIST peak        6.21 mV on VDD, 6.96 mV on VSS
   Largest current in one grid segment             30.4 mA on VDD and 35.1 mA on VSS at 1.25 times the workload peak
   ``clk`` insertion delay, slow corner            3.333 ns mean over 8,501 registers, 0.542 ns between earliest and latest
   ``axil_aclk`` insertion delay, slow corner      3.442 ns mean over 202 registers, 0.023 ns spread
   ``tck`` insertion delay, slow corner            0.600 ns mean over 113 registers, 0.041 ns spread
   ==============================================  ===================================================================

The ``clk`` and ``axil_aclk`` register means differ by 0.11 ns at the slow
corner, the imbalance that the block's two trees leave between the pins
(section 2).
