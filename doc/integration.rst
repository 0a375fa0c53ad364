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
die, one per chip. It contains 54,256 cells after synthesis and 64,202
placed cells after layout (run R11, release 1.3), with ten
``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros, and runs from one 1.2 V supply
(``VDD``, ``VSS``). The outline is fixed at 1,831.20 x 2,570.40 um; the LEF
abstract gives it with every pin, and the pin file (``flow/meadowfoam.pins``)
gives the order of the signal pins on each edge. The west edge faces the
readout and the downstream ISP, which both connect there, the clock, reset,
register file, TAP and scan pins lie on the south edge, and the east edge
carries the supply taps under the chip's TopMetal2 core straps. Ports and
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
with aligned rising edges. The chip makes ``axil_aclk`` from ``clk`` with a
divider flip-flop whose clock-to-output moves with the corner, so the block
allows at least 0.25 ns of skew each way at every corner. Its repair rounds
give every path between the two clocks 0.25 ns more hold and setup
uncertainty than the sign-off constraints (0.30 ns hold, 0.51 ns setup in
all) and repair hold to +0.05 ns on top. That addition stays in the flow's
own view (``flow/clock_pair_window.sdc``), so the hand-off SDC keeps 0.05 ns
and 0.26 ns. The crossing paths have a whole core period of setup.

Table 2 gives the skew between the two pins that the block tolerates, from
the worst slack of the paths between the two clocks (``make
clock-pair-skew``, run R11, one corner a session on the hand-off views'
parasitics, in the ``func`` and ``bist`` modes): a later ``axil_aclk``
takes from the hold slack of the paths from ``clk`` to ``axil_aclk`` and
from the setup slack of the paths back, and an earlier one the other way
round. The slacks already allow for the constraints' clock uncertainty
(0.26 ns for setup, 0.05 ns for hold) and for the block's own trees.
``make check-clock-pair-window`` fails when any bound is under 0.25 ns.

.. table:: Table 2. Skew between ``clk`` and ``axil_aclk`` at the pins, run R11

   ======================  ==============  ==========================================================================================================================
   ``axil_aclk``           Largest skew    Bound by
   ======================  ==============  ==========================================================================================================================
   later than ``clk``      0.337 ns        hold at the fast corner, ``clk`` to ``axil_aclk``, at ``u_axil_regs/s_axil_rdata[22]``, in ``func`` and ``bist``
   earlier than ``clk``    0.403 ns        hold at the fast corner, ``axil_aclk`` to ``clk``, at ``u_stream_in/cfg[108]``, in ``func``
   ======================  ==============  ==========================================================================================================================

At the typical corner the bounds are 0.544 ns of lag and 0.636 ns of lead,
and at the slow corner 0.753 ns of lag (``func``, setup back to ``clk`` at
``s_axis_tready``) and 1.098 ns of lead. Release 1.2 allowed 0.352 ns of
lag and 0.353 ns of lead at the fast corner (run R10), and release 1.0
0.138 ns and 0.326 ns (run R5).

The block's Liberty models hold arcs between ports and clock pins only, not
the paths between the two clocks inside the block, so the chip's timing with
them does not check this bound: the chip's clock network must hold it.

Only the MBIST handshake crosses between ``tck`` and ``clk``, through
synchronizers, so ``tck`` may stop whenever the TAP is idle. Stopping ``tck``
at any point after Update-DR is allowed too. A request left standing then is
served once, and a reset of ``rst_n`` does not serve it again. MBIST runs on
``clk`` at 115 MHz. In scan shift all three clock ports take one tester
clock (section 6).

3 Resets and power-up
=====================

The three resets are active low and are asserted asynchronously. ``rst_n``
passes a reset synchronizer on ``clk`` (``u_core_reset_sync``) and
``axil_aresetn`` one on ``axil_aclk`` (``u_axil_reset_sync``), so each domain
leaves reset synchronously on its own clock, and most registers of a domain
take the reset on a clock edge. The clock of a domain must therefore run
while its reset is asserted. ``trst_n`` resets the TAP directly, without a
``tck`` edge, and with it the ``clk`` side of the MBIST request handshake
(the request synchronizer, the acknowledge and the pending flag). Table 3 gives the power-up
order.

.. table:: Table 3. Power-up order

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
TAP is used and is otherwise held low. It has no synchronizer, so its release
is timed against no ``tck`` edge. Release ``trst_n`` with ``tck`` stopped; the
first ``tck`` edge after it counts. ``clk`` may run at that release, because
the ``clk`` flip-flops that ``trst_n`` clears hold 0 at their inputs then.
``rst_n`` alone leaves the MBIST request handshake as it stands, so a TAP
request that was served starts no second run when ``rst_n`` is released, even
with ``tck`` stopped, and one raised while ``rst_n`` is asserted is served
once after the release. What each reset does alone is given in the interface
document, section 5.

4 Supply taps
=============

The block has five taps on each rail, all TopMetal1 pins on the east edge.
The chip must connect every one of the ten taps to its TopMetal2 core straps,
because the grid and its IR budget assume all five taps of a rail. Each tap
pin is 20 x 20 um: ``VDD`` on the inner trunk (x = 1,767.12 to 1,787.12 um)
and ``VSS`` on the outer one (x = 1,791.12 to 1,811.12 um), at the heights
of Table 4 above the south edge of the die.

Table 4 also gives the current through each tap at 1.25 times both peak
cases, with the five taps of a rail as the only sources. ``make
tap-currents`` reads it from the solutions of ``make ir-check``, which takes
the power of ``make peak-power`` at the typical corner on the routed
database with its extracted parasitics (specification, section 8.2). The
figures of Table 4 are release 1.3's (run R11), at 1.25 times 174.33 mW for
the workload and 146.87 mW for MBIST. At the peak itself each current is
1.25 times smaller. The solution gives each grid segment's
current without its direction, so a tap's figure is the sum over the
segments that cross its outline, an upper bound where current passes
through: the ``VDD`` taps add up to 181.67 mA in the workload case and
153.06 mA with MBIST, against loads of 181.59 and 152.99 mA, and the ``VSS``
taps to 189.30 and 159.46 mA. The sign-off
command measures no tap current, and its drop rests on its own power figure
and extraction.

.. list-table:: Table 4. Supply taps and their current at 1.25 times peak, run R11
   :header-rows: 1

   * - Tap
     - Pin, y (um)
     - ``VDD``, workload
     - ``VSS``, workload
     - ``VDD``, MBIST
     - ``VSS``, MBIST
   * - South-east corner
     - 0 to 20
     - 23.50 mA
     - 22.72 mA
     - 20.22 mA
     - 19.47 mA
   * - One quarter
     - 632.6 to 652.6
     - 57.16 mA
     - 57.67 mA
     - 48.03 mA
     - 48.61 mA
   * - One half
     - 1,275.2 to 1,295.2
     - 26.97 mA
     - 25.69 mA
     - 22.62 mA
     - 21.57 mA
   * - Three quarters
     - 1,917.8 to 1,937.8
     - 53.14 mA
     - 58.96 mA
     - 44.60 mA
     - 49.48 mA
   * - North-east corner
     - 2,550.4 to 2,570.4
     - 20.91 mA
     - 24.25 mA
     - 17.59 mA
     - 20.34 mA

Since the two pins of a height lie side by side, a chip strap on TopMetal2
that runs east-west can reach only one rail's tap at a given height from
one side: ``VSS`` from the east edge and ``VDD`` from the west, or the two
rails at heights offset within the 20 um of the pins. The array below is
sized for release 1.1's largest tap current, 65.97 mA (``VSS``, three
quarters) at 1.25 times the workload peak (run R7), above release 1.3's
58.96 mA. That current needs at least 10 TopVia2 cuts under 70% of the kit's limit of 10 mA
a cut. A full array over the 20 x 20 um overlap holds 100 cuts and keeps
the via drop under 1 mV, and it should be used.

The instance powers behind Table 4 rest on the routed database's extracted
parasitics. On the wires estimated from placement, which release 1.2's
figures used, each tap of release 1.3's first final database carries about
4% less (Run W2 record).

The block's grid covers 21% of the die on TopMetal1, under the kit's global
minimum density of 25% (TM1.c). The block's own fill adds TopMetal1 outside
the grid (section 14), so the chip adds none over the block.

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

Every register but the spare flip-flops (section 12) is in one of eight
scan chains, balanced to within one flip-flop and stitched by location, from ``scan_in[7:0]`` to
``scan_out[7:0]``. Clock gates take ``scan_enable`` on their test input. With
``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``axil_aresetn`` act directly, and both memory enables of every macro are
held low. The macros are covered by MBIST instead. Table 5 gives the modes.

.. table:: Table 5. Test modes

   ===========  ==============  ================  ============================================
   Mode         ``scan_mode``   ``scan_enable``   Clocks
   ===========  ==============  ================  ============================================
   Functional   0               0                 Table 1
   MBIST        0               0                 Table 1
   Shift        1               1                 one 40 ns waveform on all three clock ports
   Capture      1               0                 the same 40 ns waveform
   ===========  ==============  ================  ============================================

The chains hold 1,070 or 1,071 flip-flops each (8,561 in all, run R11,
``make check-scan``), so a load or unload takes 1,071 shift clocks. They pass
from ``tck`` to ``clk`` and from ``clk`` to ``axil_aclk`` through lockup
latches, and the TAP's falling-edge flip-flop heads chain 0. The tester
shifts at 25 MHz (40 ns) with one waveform on all three clock ports and
``scan_mode`` and ``scan_enable`` held high: within each cycle, counted
from the earliest clock port's rising edge at 10 ns, it strobes
``scan_out[7:0]`` at 1 ns, drives ``scan_in[7:0]`` at 2 ns and holds it
for 40 ns, and the falling edge comes at 30 ns (specification, section 6.2).
The chip may bring the tester clock to the three ports with up to 10 ns of
skew at each crossing in either order of the three ports (20 ns from the
first to the last). The head of chain 0, the TAP's falling-edge flip-flop,
takes ``scan_in[0]`` and ``scan_enable`` through latches that close on the
rising edge of ``tck``, so ``tck`` may lag the earliest port by about 32 ns
(specification, section 6.2). Both orders pass the shift simulation on the
final netlist of release 1.3 (run R11). Scan inputs and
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
``m_axis_tready`` is high. Table 6 gives what the block expects of the
readout and the ISP, and what they see.

.. table:: Table 6. Stream behavior

   ==============================================  ===================================================================
   Condition                                       Behavior
   ==============================================  ===================================================================
   Line length and frame height                    16 to 1,920 pixels, even, and 4 to 1,280 lines, as programmed
   Line starts within a frame                      at most two clocks later than the frame's longest line period
   No vertical blanking                            no backpressure on the readout
   Blanking of four line times or more             no backpressure on the readout with a line period at least two clocks
                                                   longer than a line's beats, which the sensor's timing meets (with a
                                                   shorter period a start of frame can meet the fourth flush line)
   Blanking of under four line times               a start of frame that meets a flush line waits for its last beat,
                                                   at most one line length in beats (960 clocks at 1,920 pixels)
   New line length or frame height                 ``s_axis_tready`` low from the end of the frame until four flush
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
Table 7 lists them.

.. table:: Table 7. Hand-off views

   =============================  =================================================================================================
   View                           Contents
   =============================  =================================================================================================
   GDS                            layout of the block
   LEF abstract                   outline, signal pins, tap pins, obstructions on Metal1 to TopMetal1
   Liberty                        timing model of the block at the slow, typical and fast corners
   Netlist                        Verilog after routing, with the scan chains and the ten macros
   SPEF                           parasitics extracted from the routed block, one file a corner
   SDC                            each mode (``func``, ``shift``, ``bist``) at each corner, as resolved on the routed block
   Pin file                       pin order on the west and south edges; positions in the LEF abstract
   IR and current-density maps    both peak cases at 1.25 times peak, with the grid's pitches and widths
   =============================  =================================================================================================

The netlist is flat, and some names hold a slash that is part of the name
(the clock tree's buffers, such as ``clkbuf_leaf_0_u_color_recon/gated_clk``).
Each SPEF therefore declares the divider ``|`` and escapes every slash in a
name (``clkbuf_leaf_0_u_color_recon\/gated_clk``), so that a reader that
follows the standard finds every net of the flat netlist. A reader that is
set to ``|`` as its own path divider loses those names. The views are
checked when they are written, and each SPEF is read back with every net
that has a load annotated.

10 Figures of the release run
=============================

Table 8 gives what the project's own checks measured on the release run of
release 1.3 (run R11: ``make signoff`` from a clean checkout with a build
folder that started empty, ending at commit ``d3c1eb1``). Its power figures
are computed at the typical corner on the routed database's own nominal
extraction, and its drop and current figures rest on 1.25 times them. The
README gives the sign-off command's verdict on that run, the figures of the
earlier releases beside them, and what stays open. Detailed placement and
the tree stage, run a second time from their inputs in the same run, wrote
the same databases (``make place-repeat``, ``make cts-repeat``), and the
repair leaves every slew and capacitance at least 10% below its limit in the
flow's view.

.. table:: Table 8. Measured figures, run R11

   ==============================================  =================================================================================
   Figure                                          Value
   ==============================================  =================================================================================
   Peak power, typical corner, workload            174.33 mW (clock tree 33.88 mW, macros 61.60 mW)
   Peak power, typical corner, MBIST on all ten    146.87 mW (clock tree 27.75 mW, macros 86.18 mW)
   Static drop at 1.25 times the workload peak     10.40 mV on VDD, 11.44 mV on VSS, the five taps a rail as sources
   Static drop at 1.25 times the MBIST peak        6.59 mV on VDD, 7.47 mV on VSS
   Largest current in one grid segment             27.0 mA on VDD and 31.5 mA on VSS at 1.25 times the workload peak
   Largest current through one tap                 57.16 mA on VDD and 58.96 mA on VSS at 1.25 times the workload peak (section 4)
   ``clk`` insertion delay, slow corner            2.473 ns mean over 8,248 registers, 0.370 ns between earliest and latest
   ``axil_aclk`` insertion delay, slow corner      2.578 ns mean over 202 registers, 0.035 ns spread
   ``tck`` insertion delay, slow corner            0.510 ns mean over 115 registers, 0.057 ns spread
   Skew between ``clk`` and ``axil_aclk`` pins     ``axil_aclk`` at most 0.337 ns later and 0.403 ns earlier (section 2)
   ==============================================  =================================================================================

The ``clk`` and ``axil_aclk`` register means differ by 0.105 ns at the slow
corner, the imbalance that the block's two trees leave between the pins
(section 2).

11 Port budgets by mode
=======================

Table 9 gives the external delay that the block's constraints allow at each
group of ports, from ``constraints/ports_func.sdc`` (``func`` and ``bist``)
and ``constraints/ports_shift.sdc`` (``shift``). An input's figure is the
latest arrival after the clock edge at the block's registers that the chip
may give it, and an output's the time that the chip's logic needs after the
block drives it; both count from the mean clock arrival at the block's
registers of that clock, so the block's insertion delay (section 10) lies
inside them. The earliest arrival (hold) is 0 ns everywhere. Inputs are
driven by an ``sg13g2_buf_4`` and every port sees 20 fF. The resets are
asynchronous on assertion. Each is bounded by one core period (8.695 ns) from
its port to the flip-flops that it clears, with no removal check. The release
of ``rst_n`` and ``axil_aresetn`` is retimed by their synchronizers, and that
of ``trst_n`` relies on ``tck`` being stopped (section 3).

.. table:: Table 9. Port budgets

   =====================================================================  ===============  ====================  ===================
   Ports                                                                  Clock            ``func``, ``bist``    ``shift``
   =====================================================================  ===============  ====================  ===================
   ``s_axis_*`` inputs, ``s_axis_tready``                                 ``clk``          3.5 ns                16.0 ns
   ``m_axis_*`` outputs, ``m_axis_tready``                                ``clk``          3.9 ns                16.0 ns
   ``s_axil_*`` inputs and outputs                                        ``axil_aclk``    8.7 ns                16.0 ns
   ``tap_tms``, ``tap_tdi``, ``tap_tdo``                                  ``tck``          20.0 ns at the pin    16.0 ns
   ``scan_in[7:1]``, ``scan_out[7:0]``, ``scan_enable``, ``scan_mode``    ``clk``          3.478 ns              16.0 ns
   ``scan_in[0]``                                                         ``tck``          20.0 ns               16.0 ns on ``clk``
   =====================================================================  ===============  ====================  ===================

The TAP's functional budget counts from the ``tck`` edge at the pin, so it
includes the ``tck`` tree. ``scan_in[0]`` reaches only the latch on ``tck``
that heads chain 0 (section 6), so in ``func`` and ``bist`` it is timed
against ``tck``, at 40% of its period. In ``shift`` every port takes 40% of
the 40 ns tester period, ``scan_in[0]`` against ``clk`` like the other scan
ports, and the tester's own timing is in section 6.

12 Spare cells
==============

The base layers contain 1,120 spare cells for metal-only changes, in 80
clusters spread so that every register lies within 150 um of the centre of
one (specification, section 7.6). Each cluster holds the same mix and its
own tie cells. Every spare input is on a tie net, every spare output is
open, and every spare and tie cell is fixed (``FIRM``). Table 10 lists the
cells by kind.

.. table:: Table 10. Spare cells

   =======================  ======================  ==============  ==============  ========  ==================================
   Kind                     Cell                    Name part       In a cluster    In all    Inputs
   =======================  ======================  ==============  ==============  ========  ==================================
   Scan flip-flop, reset    ``sg13g2_sdfrbpq_1``    ``flop``        2               160       ``RESET_B`` high, all others low
   NAND2                    ``sg13g2_nand2_1``      ``nand``        3               240       low
   NOR2                     ``sg13g2_nor2_1``       ``nor``         2               160       low
   Inverter                 ``sg13g2_inv_1``        ``inverter``    2               160       low
   Buffer                   ``sg13g2_buf_2``        ``buffer``      2               160       low
   2-input multiplexer      ``sg13g2_mux2_1``       ``mux``         1               80        low
   XOR2                     ``sg13g2_xor2_1``       ``xor``         1               80        low
   AND-OR                   ``sg13g2_a21o_1``       ``and_or``      1               80        low
   Tie low                  ``sg13g2_tielo``        ``tie_low``     4               320       drives at most 8 inputs
   Tie high                 ``sg13g2_tiehi``        ``tie_high``    1               80        drives the 2 resets
   =======================  ======================  ==============  ==============  ========  ==================================

An instance is named ``spare_UNIT_CLUSTER_KIND_INDEX``, for example
``spare_color_12_nand_2`` or ``spare_channel_3_1_flop_0``. ``UNIT`` is the
placement region that holds the cluster (``south``, ``output``, ``color``,
``white``, ``input``, ``gain`` or ``channel_1`` to ``channel_5``, counted
from the north). The clusters of a unit are numbered from 0 by rows of the
grid from the south, and from west to east within a row. A tie net takes the
name of its tie cell with ``_net`` added. In OpenROAD, ``get_cells spare_*``
returns every spare and tie cell on any database from stage ``3_1_spares``
on, and the routed netlist holds them under the same names.

The spare flip-flops are on no clock net and in no scan chain, so the chain
lengths of section 6 do not count them. A metal-only change frees a spare
input by cutting it from its tie net, and a tie net that loses all its loads
may be left with its tie cell.

Release 1.2 uses 36 spare cells in 13 clusters for ``STATUS.IN_STALL`` and
the metal revision in ``ID`` (``flow/scripts/eco_metal.tcl``). Table 11
lists them, and Table 12 what is left in each cluster used. The two
flip-flops take their clock from ``clknet_leaf_23_clk_regs``, the leaf of
the input stage's status flags, and their reset from ``u_stream_in/net4638``.
They are off the scan chains.

.. table:: Table 11. Spare cells used by release 1.2

   ==================  ============================================  ===========================================================
   Cluster             Cells                                         Use
   ==================  ============================================  ===========================================================
   ``input_0``         ``flop_0``, ``flop_1``                        copy of the decoded clear, and ``IN_STALL``
   ``input_0``         ``nand_0``, ``and_or_0``                      clear on the write's edge, and the flag's next state
   ``white_10``        ``inverter_0``, ``nor_0``                     stall term, ``s_axis_tvalid`` without ``s_axis_tready``
   ``south_0``         ``nor_0``, ``nand_0``, ``inverter_0``         STATUS write with byte 0 and bit 4 set
   ``south_2``         ``nor_0``, ``and_or_0``                       read data bit 4 on a read of STATUS
   ``south_2``         ``nand_0``, ``nand_1``, ``inverter_0``        read data bit 0 on a read of ID
   west column         ``buffer_0`` of 10 clusters                   repeaters of the clear, from ``south_0`` to ``white_10``
   west column         ``buffer_1`` of 12 clusters                   repeaters of the flag, from ``input_0`` to ``south_1``
   ==================  ============================================  ===========================================================

The west column is the clusters ``south_0``, ``output_0``, ``output_1``,
``color_8``, ``color_13``, ``color_18``, ``color_23``, ``white_0``,
``white_5`` and ``white_10``, about 196 um apart, and ``input_0`` at its
north end. The flag's chain also takes ``buffer_1`` of ``input_0`` and of
``south_1``, on its way east to the read data registers.

.. table:: Table 12. Spare cells left in the clusters used

   ======================================  =====  =====  =====  ========  ======  =====  =====  ========
   Cluster                                 flop   nand   nor    inverter  buffer  mux    xor    and_or
   ======================================  =====  =====  =====  ========  ======  =====  =====  ========
   ``input_0``                             0      2      2      2         1       1      1      0
   ``white_10``                            2      3      1      1         0       1      1      1
   ``south_0``                             2      2      1      1         0       1      1      1
   ``south_2``                             2      1      1      1         2       1      1      0
   ``south_1``                             2      3      2      2         1       1      1      1
   ``output_0`` to ``white_5`` (8)         2      3      2      2         0       1      1      1
   ======================================  =====  =====  =====  ========  ======  =====  =====  ========

The other 67 clusters are as placed. A later revision that needs a
repeater along the west column must take one from a cluster further east.

13 Metal density
================

The routed GDS carries no metal fill. Table 13 gives the density of each metal
layer of the routed GDS, over the whole block and in the densest and the
least dense 800 x 800 um window on a 20 um step, as routed and after the
kit's own fill script has been run on a copy (``make metal-density``, run
R11). The SRAM macros' own shapes are counted. The kit's rules are a global
density of 35% to 60% on Metal1 to Metal5 (Mn.j, Mn.k), 25% to 75% in every
800 x 800 um window (MnFil.h, MnFil.k), and 25% to 70% on TopMetal1 (TM1.c,
TM1.d). The window figures lie within 2.5 points of those of any window
between the steps.

.. table:: Table 13. Metal density, run R11

   ===========  ========  =============  ============  ==============  =============  ===================
   Layer        Block     Worst window   Least window  Block, filled   Worst, filled  Least window, filled
   ===========  ========  =============  ============  ==============  =============  ===================
   Metal1       26.72%    34.57%         21.03%        27.84%          35.06%         21.45%
   Metal2       17.79%    33.10%         7.53%         22.86%          35.00%         12.38%
   Metal3       20.86%    36.87%         9.01%         24.22%          38.02%         12.43%
   Metal4       20.57%    40.66%         5.09%         25.61%          43.57%         10.95%
   Metal5       53.98%    71.76%         46.16%        56.21%          73.17%         47.37%
   TopMetal1    21.15%    23.50%         19.65%        26.61%          29.26%         23.47%
   ===========  ========  =============  ============  ==============  =============  ===================

Every maximum is met, as routed and after fill. The densest Metal5 window
(71.76%, at 1,005.6 x 885.2 um) stays under the 75% of M5Fil.k, and the
block's Metal5 (53.98%) under the 60% of M5.k. The kit's fill brings
TopMetal1 over its minimum of 25% (TM1.c). Metal1 to Metal4 stay under
their global minimum of 35% (Mn.j) and under the window minimum of 25%
(MnFil.h) even after the kit's fill at its default spacing, and the least
dense windows lie along the west edge. The block's own fill (section 14) is
therefore denser than the kit's default. Below the metal, the routed block
holds 32.85% Activ, under the kit's global minimum of 35% (AFil.g), and
24.43% GatPoly, over its minimum of 15% (GFil.g).

14 Fill
=======

The block's own fill meets every density rule of the kit by itself, over the
block and in every 800 x 800 um window, Activ and GatPoly included. ``make
metal-fill`` makes it in three steps from the routed GDS and database in
``build/final`` (``FILL_GDS`` and ``FILL_ODB`` name others):

1. Filler cells are replaced by the kit's decap cells in a copy of the
   database, which is written with its DEF and netlist to ``build/fill``.
2. That database is streamed to GDS.
3. Activ fill outside the cells and metal fill on Metal1 to Metal4 and
   TopMetal1 are drawn into the top cell of that GDS, which gives
   ``build/fill/meadowfoam.gds``.

The fill is not part of ``make signoff``, so release 1.3 is handed over as
routed, without fill, and its sign-off judges the unfilled GDS. On release
1.2's layout the sign-off command's DRC and LVS passed on the filled GDS and
database. The command accepts extra shapes in the top cell, but no device
layer over a cell, and it holds every cell of the GDS to the database, which
is why the decap cells enter the database and the Activ fill stays outside
every cell. The fill shapes lie on the kit's filler datatype (22). The top
cell also holds a nofill marker (datatype 23) over the whole outline on Metal1
to Metal5 and TopMetal1. No Activ or GatPoly nofill marker is drawn, since it
would lie over the cells, so the chip's own Activ and GatPoly fill must leave
the block's outline free. Metal5 meets its rules as routed and is not filled.
The figures of this section come from release 1.2's layout (run R10's final
database, trial D5 of the Trials D1 to D5 record).

The routed block holds 32.84% Activ, under the kit's global minimum of 35%
(AFil.g). The kit's filler cells hold 29% Activ
inside their outline and its decap cells 41%, and the area outside every
cell is only 3.8% of the block. A filler cell of eight sites therefore takes
two decap cells of four sites, and one of four sites takes one, until the
block reaches 36% Activ with the fill outside the cells. The decap cells
are chosen evenly in row order among the filler cells that have no other
Metal1 within 0.22 um (M1.e) of their inside, since the decap cells draw
Metal1 between their rails. On run R10's layout 26,252 of 131,876 filler
cells were replaced by 49,720 decap cells, whose leakage is about 20 uW at
the typical corner. The choice rounds up to the target, so a second run on
the filled layout replaces no cell.

The Activ fill keeps out of every cell, 1 um inside the outline and 1 um
from each macro, and keeps the kit's spacing to Activ (0.42 um, AFil.c1),
GatPoly and Cont (1.1 um, AFil.c), NWell and nBuLay (1 um, AFil.d), TRANS
(1 um, AFil.e) and PWell:block (1.5 um, AFil.i). GatPoly meets its global
minimum of 15% (GFil.g) without fill, so no GatPoly fill is drawn.

Each layer is divided into squares on a grid from the block's lower left
corner, and each square takes the largest rectangles of free space in it,
largest first, with the space between fill shapes kept inside the square as
well as between squares. The metal fill keeps 1 um inside the outline, 2 um
from every pin of the block, and 1 um from the outline of each SRAM macro
on the layers that the macro draws (Metal1 to Metal4), so the macros stay as
the kit delivers them. A signal wire is a routed wire under 0.4 um wide, and
supply rails and straps are wider. On Metal1 the fill keeps 0.8 um from
every shape, because the pins inside the cells lie there and extraction does
not see what fill adds to them. Table 14 gives the settings and the fill
that they gave on run R10's layout.

.. table:: Table 14. Fill settings, and the fill of run R10's layout (``make metal-fill``)

   ===========  ========  ==============  ==============  ================  ==========  ========  =============
   Layer        Square    Space between   Space to        Space to signal   Least       Shapes    Area
                          fill shapes     metal           wires             side
   ===========  ========  ==============  ==============  ================  ==========  ========  =============
   Activ        4.6 um    0.60 um         as above        as above          1.0 um      6,208     104,986 um2
   Metal1       5.0 um    0.45 um         0.80 um         0.80 um           1.0 um      76,252    504,265 um2
   Metal2       5.0 um    0.45 um         0.45 um         0.60 um           1.0 um      98,990    1,003,021 um2
   Metal3       5.0 um    0.45 um         0.45 um         0.60 um           1.0 um      76,065    828,444 um2
   Metal4       5.0 um    0.45 um         0.45 um         0.60 um           1.0 um      97,782    1,131,120 um2
   TopMetal1    10.0 um   3.05 um         3.05 um         3.05 um           5.0 um      13,224    1,005,667 um2
   ===========  ========  ==============  ==============  ================  ==========  ========  =============

The metal fill keeps clear of the nets whose timing it would move most.
Every clock net, and every net whose driver has less than 0.6 ns of setup
slack in any mode at the slow corner, is guarded. Fill keeps 1.5 um from
their wires on their own layer. In plan view on the layers above and below,
it keeps 0.5 um from the wires of near-critical nets and 2 um from clock
wires, because fill over and under a capture branch delays it and costs
hold. The slack is taken on the unfilled block, extracted as the hand-off
views are, with each mode timed from its own constraint files. On run
R10's database 5,250 nets are guarded in ``func``, 3,858 in ``bist`` and
1,754 in ``shift``, 1,752 of them clock nets. Because the guarded wires
come from the database, ``FILL_ODB`` must be the database that wrote
``FILL_GDS``, and the fill stops when more than 0.1% of the guarded wire
area is not drawn on the GDS.

Table 15 gives the density of each layer over the block and in the least
and the densest 800 um window on a 20 um step, before and after fill, on
run R10's layout (``make check-metal-fill`` on the filled GDS, and its
``-fault`` variant on the routed one). The limits are those of section 13,
with Activ at 35% to 55% over the block (AFil.g, AFil.g1) and 25% to 65% in
every window (AFil.g2, AFil.g3), and GatPoly at 15% or more over the block
(GFil.g). A window figure lies within 2.5 points of that of any window
between the steps, and windows within that margin of a minimum are
evaluated again on a 2 um step.

.. table:: Table 15. Density before and after fill, run R10's layout

   ===========  ========  =============  ==============  ========  =============  ==============
   Layer        Routed                                   Filled
   -----------  ---------------------------------------  ---------------------------------------
   \            Block     Least window   Densest window  Block     Least window   Densest window
   ===========  ========  =============  ==============  ========  =============  ==============
   Activ        32.84%    32.38%         34.88%          36.00%    33.65%         36.65%
   GatPoly      24.38%    20.90%         28.21%          24.35%    20.89%         28.16%
   Metal1       26.81%    21.32%         34.48%          40.25%    38.05%         40.61%
   Metal2       17.41%    6.92%          33.34%          38.72%    27.89%         42.64%
   Metal3       20.83%    9.74%          38.35%          38.43%    27.32%         43.06%
   Metal4       20.72%    6.14%          40.90%          44.75%    32.83%         51.20%
   Metal5       54.03%    46.24%         72.45%          54.03%    46.24%         72.45%
   TopMetal1    21.15%    19.65%         23.50%          42.52%    39.67%         43.47%
   ===========  ========  =============  ==============  ========  =============  ==============

Every minimum and maximum is met after fill. The closest figures are
Activ's block density, 1.00 point over AFil.g, and Metal3's least window,
2.32 points over M3Fil.h, in the band along the west edge. The kit's
density deck gives the same block densities to two decimals, Activ 36.00%
among them. The block draws no TopMetal2. TM2.c and TM2.d are global rules
of the chip, whose straps and fill on TopMetal2 cover the block.

The sign-off command's DRC and LVS pass on trial D5's filled GDS and
database with no marker and no mismatch (``signoff run --only drc,lvs`` on
4 cores, 39 and 25 minutes). Its DRC runs the kit's main deck and the extra
rules, which hold the fill's width and spacing (AFil.a, AFil.a1, AFil.b,
AFil.i, MnFil.a1, MnFil.b, MnFil.d, TM1Fil.a, TM1Fil.b, TM1Fil.d), and its
LVS finds no device layer outside the cells. ``make metal-fill`` also holds
every fill shape to its least side, to the space between fill shapes and
to its square, and stops otherwise. The kit's DRC (``run_drc.py`` with its
main and density decks, without the extra rules, on 4 threads) runs on the
filled GDS with ``make metal-fill-drc``, which took 43 minutes on trial D5
(53 on trial D1). Table 16 lists every rule that it reported, the same on
both, and the target fails on any rule outside the table. None comes from the
fill or the decap cells, and the fill rules of the main deck (AFil.c,
AFil.c1, AFil.d, AFil.e, AFil.j, MFil.c, MFil.a2, TM1Fil.c, TM1Fil.a1) and
its off-grid and angle rules give no marker. The density deck run alone
on trial D5 reports only TM2.c.

.. table:: Table 16. Rules that the kit's DRC reports on the filled GDS, trial D5

   =======================  =======  ====================================================================  ==============
   Rule                     Markers  Cause                                                                 Owner
   =======================  =======  ====================================================================  ==============
   ``metal1_pin_Offgrid``   16       Metal1 pin shapes off the grid in ``RM_IHPSG13_1P_BLDRV``             kit SRAM macro
   ``TM2.c``                1        the block draws no TopMetal2                                          chip
   =======================  =======  ====================================================================  ==============

The sign-off command's DRC takes the SRAM macro as a black box, so it does
not see the first rule.

The sign-off command extracts its parasitics from the database, which
carries no metal fill, so its timing figures are without fill. Fill
entered into the database as fill shapes would not change them either,
because OpenROAD's extraction does not count fill shapes: with the 418,062
fill shapes of release 1.2 added to its database as fill, the extracted
capacitance of every net was unchanged. ``make metal-fill-timing``
therefore stands beside the sign-off figures. It extracts the filled
database twice with the kit's rules, as the hand-off views do, once without
fill and once with every metal fill shape drawn as a wire of one grounded
net. It then times each mode from its own constraint files at the slow and
fast corners, on the 200 worst endpoints of each kind. It fails when any
slack with fill is negative, or when any listed endpoint loses more than
0.010 ns of hold, a fifth of the repair rounds' hold margin of 0.05 ns.
Table 17 gives the worst slack of each mode on run R10's layout and fill,
and the largest loss at any listed endpoint. The unfilled figures equal the
sign-off command's.

.. table:: Table 17. Worst slack without and with fill, run R10's layout (``make metal-fill-timing``)

   =========  ===============  =========  ==========  ==========  =============
   Mode       Check            Unfilled   Filled      Change      Largest loss
   =========  ===============  =========  ==========  ==========  =============
   ``func``   setup, slow      0.231 ns   0.177 ns    -0.054 ns   0.208 ns
   ``func``   setup, fast      2.971 ns   2.957 ns    -0.015 ns   0.067 ns
   ``func``   hold, slow       0.181 ns   0.185 ns    +0.004 ns   0.007 ns
   ``func``   hold, fast       0.050 ns   0.050 ns    +0.000 ns   0.002 ns
   ``shift``  setup, slow      0.336 ns   0.303 ns    -0.033 ns   0.232 ns
   ``shift``  setup, fast      2.296 ns   2.285 ns    -0.012 ns   0.076 ns
   ``shift``  hold, slow       0.181 ns   0.185 ns    +0.004 ns   0.007 ns
   ``shift``  hold, fast       0.050 ns   0.050 ns    +0.000 ns   0.002 ns
   ``bist``   setup, slow      0.339 ns   0.294 ns    -0.045 ns   0.208 ns
   ``bist``   setup, fast      2.983 ns   2.968 ns    -0.015 ns   0.067 ns
   ``bist``   hold, slow       0.206 ns   0.202 ns    -0.004 ns   0.007 ns
   ``bist``   hold, fast       0.053 ns   0.052 ns    -0.001 ns   0.004 ns
   =========  ===============  =========  ==========  ==========  =============

Grounded fill gives an upper bound, because real fill floats and adds less
capacitance than a grounded shape at the same place. At the fast corner the
worst hold with fill is +0.0499 ns in ``func`` and ``shift`` (+0.0496 ns
without) and +0.0518 ns in ``bist`` (+0.0527 ns), and the largest loss is
0.0039 ns, on the MBIST enable of a white line buffer macro. With 0.5 um in
plan view to clock wires (trial D1) the fill took ``func`` and ``bist`` to
+0.0471 ns. The estimate leaves out the coupling between two signal nets
through a floating fill shape, which no timing of this flow models, the
capacitance that Metal1 fill and the decap cells' Metal1 add to the pins
inside the cells, Activ fill under the wires, and the thickness variation
that fill reduces.

The nofill markers keep the kit's fill script, and any fill tool that
honours them, off the block's metal. The chip adds no fill over the block
below TopMetal2, and none on Activ or GatPoly inside its outline. The
block's own TopMetal1 fill replaces the chip's TopMetal1 fill over the
block that section 4 asks for, and the chip fills TopMetal2 over the block
as it does elsewhere. The LEF abstract does not show the fill, and its
obstructions leave parts of Metal2 to Metal5 open, so the chip must route
nothing over the block below TopMetal2. Its wires reach the pins from
outside the outline, and the fill keeps 2 um from every pin.

A change of routing moves the guarded nets and the free space, so every
layout is filled from its own routed GDS and database with ``make
metal-fill``, and checked with ``make check-metal-fill``, ``make
metal-fill-timing`` and ``make metal-fill-drc``.

15 Metal revision 1.2
=====================

Release 1.2 changes release 1.1's layout in Metal1 to Metal5 and Via1 to
Via4 alone. Table 18 lists the GDS layers that differ from release 1.1's
and the area of each difference, from ``make mask-diff`` on release 1.2's
release run (run R10), which compares the rebuilt release 1.1 GDS with
release 1.2's on 34 layers; trial M3 gave the same list and areas (Trials
M1 to M3 record). These are the masks to make again. Every other layer,
the 231,390 placed cells among them, is release 1.1's, and TopVia1,
TopMetal1 and TopMetal2 are unchanged.

The list holds for the routed layout, which the sign-off command judges.
The block's own fill (section 14) is new in release 1.2: release 1.1 was
handed over without it, and the chip filled over the block. With the
block's fill, the Metal1 to Metal4 masks, which change anyway, take the
block's fill in place of the chip's, and so does TopMetal1, which the
routed layout leaves as it was. A chip that keeps its release 1.1
TopMetal1 mask deletes the TopMetal1 shapes (126/22) and the TopMetal1
nofill marker (126/23) of the cell ``meadowfoam_fill`` and keeps its own
TopMetal1 fill over the block, which the kit's fill script gives at 26.61%
(Table 13, over the 25% of TM1.c). The fill of release 1.1's rebuilt GDS
by the same settings, compared with release 1.2's by ``scripts/mask_diff.py``
on run R10, differs on the filler datatype of Metal1 to Metal4 near the
changed wires (223 to 3,495 um2 a layer) and on TopMetal1 in two shapes
(44.8 um2, at x 105 to 109 um and y 2,089 to 2,177 um) over changed Metal5
wires of nets that the fill guards in every mode; every other layer is
equal. A later metal revision filled by
``make metal-fill`` therefore changes its TopMetal1 fill too, unless the
chip keeps its own TopMetal1 fill as above.

From release 1.3 on, the fill lies in the block's top cell, and the decap
cells that raise Activ stand in the database (section 14). A metal revision
of such a base is filled again by ``make metal-fill``, which then replaces
no filler cell and draws the same Activ fill, since the cells stand where
they were, so its base layers stay as they are.

.. table:: Table 18. Masks that change in release 1.2, run R10

   ==========  ===============  =================  ==========
   GDS layer   Name             Difference (um2)   Polygons
   ==========  ===============  =================  ==========
   8/0         Metal1.drawing   0.19               14
   19/0        Via1.drawing     3.20               108
   10/0        Metal2.drawing   372.35             343
   29/0        Via2.drawing     12.67              351
   30/0        Metal3.drawing   667.86             187
   49/0        Via3.drawing     3.43               95
   50/0        Metal4.drawing   787.14             56
   66/0        Via4.drawing     0.79               22
   67/0        Metal5.drawing   36.93              11
   ==========  ===============  =================  ==========

The register map of release 1.2 adds ``STATUS.IN_STALL`` and reads ``ID`` as
``0x4D460101`` (interface description, section 2). Software can tell the
metal revision from the low byte of ``ID``. The two flip-flops of the
change are not scanned, so the scan patterns of release 1.1 apply
unchanged and do not test them, their set and clear logic, or the flag's
read path up to ``s_axil_rdata[4]``.
