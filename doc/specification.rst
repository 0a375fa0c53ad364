.. =============================================================================
.. specification.rst
.. Meadowfoam-DMS block specification
.. =============================================================================

######################################
Meadowfoam-DMS Demosaic, Specification
######################################

1 Design
========

Meadowfoam-DMS converts the dual-conversion-gain RGBW mosaic of a 1,920 x 1,280
automotive HDR sensor into 16-bit linear RGB at 60 frames/s. It takes two
pixels a clock on an AXI4-Stream input and gives two RGB pixels a clock on an
AXI4-Stream output, at 115 MHz in IHP SG13G2. It is one flat block named
``meadowfoam``. Ports and registers are specified in the interface document
(Meadowfoam-DMS Interface), which also gives the outcome of every request that
can meet another on one address or resource.

The datapath is a chain of three window stages, each fed by a line buffer in
single-port SRAM. Table 1 lists the units in data-flow order.

.. table:: Table 1. Units

   ======================  ==================  =====================================================  ======
   Unit                    Module              Function                                               Macros
   ======================  ==================  =====================================================  ======
   Input stage             ``stream_in``       AXI4-Stream slave, black level, framing, flush lines
   Raw line buffer         ``raw_linebuf``     two lines of both gain planes                          4
   Gain merge              ``gain_merge``      3x3 window, gain scaling, noise-weighted blend
   Merged line buffer      ``merged_linebuf``  four lines of merged samples                           4
   White reconstruction    ``white_recon``     5x5 window, edge-directed white interpolation
   White line buffer       ``white_linebuf``   two lines of white                                     2
   Color reconstruction    ``color_recon``     3x3 window, color-to-white ratio, saturation fallback
   Output stage            ``stream_out``      AXI4-Stream master with skid buffer
   Register file           ``axil_regs``       AXI4-Lite slave
   Memory BIST             ``mbist_ctrl``      March C- sequencer, one collar a macro
   TAP                     ``jtag_tap``        IEEE 1149.1 controller
   ======================  ==================  =====================================================  ======

2 Mosaic and sample format
==========================

2.1 Color pattern
-----------------

The sensor's color filter array repeats a 2 x 2 tile with one white site.
Row 0, column 0 of every frame is white. Table 2 gives the tile, with ``y`` the
row and ``x`` the column, both counted from 0 at the top left.

.. table:: Table 2. Color of a site

   ============  ===========  ===========
   Site          ``x`` even   ``x`` odd
   ============  ===========  ===========
   ``y`` even    W            R
   ``y`` odd     B            G
   ============  ===========  ===========

Every 3 x 3 neighborhood therefore holds every color. Around a site of color
C, the own color occurs once (the center), the color in the same row twice,
the color in the same column twice and the diagonal color four times. A beat
carries one even and one odd column of one row, so a beat of an even row is
(W, R) and a beat of an odd row is (B, G).

2.2 Input sample
----------------

A pixel is a 12-bit high-gain code ``HG`` and a 12-bit low-gain code ``LG``.
The input stage subtracts the black levels of the frame, clamping at zero:

.. code-block:: text

   hg = max(HG - BLACK_HG, 0)
   lg = max(LG - BLACK_LG, 0)

All later arithmetic uses ``hg`` and ``lg``. Every value below is an unsigned
integer, and every shift is a logical right shift of a non-negative value.

2.3 Edge replication
--------------------

Windows reach at most two rows or columns beyond the center. A window
position outside the frame takes the sample two positions nearer the frame in
the same direction: row -1 reads row 1, row -2 reads row 0, row ``H`` reads
row ``H-2`` and row ``H+1`` reads row ``H-1``, with ``H`` the frame height.
Columns follow the same rule with the line length. Every replicated sample
therefore has the color of the site it stands for. The same rule holds in the
gain-merge, white and color windows.

3 Arithmetic
============

Settings are named as in the interface document. Each frame is processed
with the settings copied at its start of frame (section 5.3).

3.1 Gain merge
--------------

For each site, gain merge takes the 3 x 3 neighborhood of ``hg`` and the
center's ``lg``.

.. code-block:: text

   lg_scaled = min((lg * GAIN_RATIO + 128) >> 8, 65535)      GAIN_RATIO in 5.8 fixed point
   level     = max of hg over the 3 x 3 neighborhood
   excess    = max(level - BLEND_START, 0)
   t         = min((excess * BLEND_SLOPE) >> 4, 256)
   w         = 256 - t                                          weight of the high-gain sample
   blend     = min((w * hg + t * lg_scaled + 128) >> 8, 65535)
   saturated = (hg >= SAT_HG) or (lg >= SAT_LG)                 center site only
   merged    = max(lg_scaled, KNEE)           if saturated
   merged    = min(blend, KNEE - 1)           otherwise (KNEE - 1 is 0 when KNEE is 0)

The noise model (``BLEND_START``, ``BLEND_SLOPE``) hands the blend from the
high-gain to the low-gain sample as the brightest sample of the neighborhood
approaches the high-gain limit, where the high-gain sample stops being the
less noisy one. A merged value at or above ``KNEE`` marks a site where either
gain saturated, and every other site lies below ``KNEE``. The clamps move
samples within the noise band around the knee only.

3.2 White reconstruction
------------------------

At a white site the white value is the merged center sample. At every other
site it is interpolated along the direction of least change within the 5 x 5
merged neighborhood. ``M(dy, dx)`` is the merged sample at row offset ``dy``
and column offset ``dx`` from the center, after edge replication.

Table 3 defines the directions in the order in which they are tested.
``WHITE_DIRECTIONS`` (2 to 8) selects the first entries of the table. The
gradient of a direction is the sum of three absolute differences between
samples of one color, taken along the direction's vector ``v`` through the
center and through two points offset by ``n``:

.. code-block:: text

   gradient(v) = |M(-v) - M(+v)| + |M(n - v) - M(n + v)| + |M(-n - v) - M(-n + v)|

.. table:: Table 3. Directions

   =====  =========  ===========  ===========
   Index  Name       ``v``        ``n``
   =====  =========  ===========  ===========
   0      H          (0, 1)       (1, 0)
   1      V          (1, 0)       (0, 1)
   2      D          (1, 1)       (1, -1)
   3      A          (1, -1)      (1, 1)
   4      H2         (1, 2)       (1, 0)
   5      V2         (2, 1)       (0, 1)
   6      A2         (2, -1)      (0, 1)
   7      D2         (1, -2)      (1, 0)
   =====  =========  ===========  ===========

Vectors are (row, column) and every sample of the table lies within the 5 x 5
neighborhood. The chosen direction is the one with the least gradient, and
the lowest index wins a tie. The white value is then the estimate that Table 4
gives for the site's color and the chosen direction, built from the white
samples of the neighborhood:

.. code-block:: text

   pair(a, b)       = (M(a) + M(b) + 1) >> 1
   quad(a, b, c, d) = (M(a) + M(b) + M(c) + M(d) + 2) >> 2

.. table:: Table 4. White estimates

   ======  =====================================  ==============================================
   Site    Estimate                               Used for directions
   ======  =====================================  ==============================================
   R       pair((0,-1), (0,1))                    H, H2, D2
   R       pair((-2,-1), (2,1))                   D, V2
   R       pair((-2,1), (2,-1))                   A, A2
   R       quad((-2,-1), (2,1), (-2,1), (2,-1))   V
   B       pair((-1,0), (1,0))                    V, V2, A2
   B       pair((-1,-2), (1,2))                   D, H2
   B       pair((-1,2), (1,-2))                   A, D2
   B       quad((-1,-2), (1,2), (-1,2), (1,-2))   H
   G       pair((-1,-1), (1,1))                   D, H2, V2
   G       pair((-1,1), (1,-1))                   A, A2, D2
   G       quad((-1,-1), (1,1), (-1,1), (1,-1))   H, V
   ======  =====================================  ==============================================

Each direction uses the pair of white samples nearest to it in angle, and the
mean of two pairs where two lie equally near.

3.3 Color reconstruction
------------------------

Color reconstruction takes the 3 x 3 neighborhoods of the merged samples and
of the white values around each site. For each color X of R, G and B:

- At a site of color X, the output X is the merged center sample.
- Otherwise, ``S`` is the sum of the merged samples of color X in the
  neighborhood and ``T`` the sum of the white values at the same sites (two
  or four sites, section 2.1).
- The site is saturated when any of the nine merged samples is at or above
  ``KNEE``. A saturated site takes the plain mean of color X:
  ``(S + 1) >> 1`` over two sites and ``(S + 2) >> 2`` over four.
- Any other site takes white times the ratio of the sums, with ``Wc`` the
  white value at the center:

.. code-block:: text

   Q = 4095                           if S >= 2 * T        (T = 0 included)
   Q = floor(S * 2048 / T)            otherwise            12-bit ratio, 1.11 fixed point
   X = min((Wc * Q + 1024) >> 11, 65535)

The ratio saturates at 4095 (just under 2.0). A white site outputs all three
colors by these rules, and another site outputs two of them.

4 Data flow and pipeline
========================

4.1 Line buffers
----------------

All ten macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Each macro of a
buffer holds one line. A word holds two beats of that line, the even beat in
the low half (in a raw word, bits 23 to 0, and the odd beat in bits 55 to
32), so a line of 1,920 pixels takes 480 words. A buffer of N lines
keeps line L in slot L mod N, and each slot is one macro for each plane.
Table 5 gives the organization.

.. table:: Table 5. Line buffers

   ======  =====  ============================================  ============================  ==============
   Buffer  Slots  Macros, slot 0 first                          Word                          Words at 1,920
   ======  =====  ============================================  ============================  ==============
   Raw     2      HG even and LG even, HG odd and LG odd        2 beats x 2 pixels x 12 bits  480 of 512
   Merged  4      lower even, lower odd, upper even, upper odd  2 beats x 2 pixels x 16 bits  480
   White   2      even, odd                                     2 beats x 2 pixels x 16 bits  480
   ======  =====  ============================================  ============================  ==============

``even`` and ``odd`` name the parity of the line count, and the merged
buffer's ``lower`` and ``upper`` name its first and second pair of slots.

The line count is two bits of its own that travel with each beat's position.
The input stage advances it at the end of every line and every flush line. It
is cleared only by reset and by MBIST, never by a start of frame, because the
row counter restarts at each frame and a frame height that is not a multiple
of four would then read its rows in the wrong order. Each buffer takes the
count from its own beat, so the buffers never disagree about a line.

On the clock on which the even beat of word ``w`` enters a buffer, every
slot of the buffer reads word ``w``. The word read from slot (L - k) mod N
gives row n - k of both beats of the word, through a slot multiplexer, and
the capture registers keep it while the odd beat passes. On the clock on
which the odd beat enters, the two beats are written as word ``w`` into slot
L mod N, whose word of line L - N has just been read. A write keeps
``A_REN`` low, so the macro's output and the captured word stay as they
were. At two pixels a clock the ten macros therefore make five reads and two
writes a clock, and on every other clock a macro is idle with ``A_MEN``,
``A_WEN`` and ``A_REN`` low.

A line with an odd number of beats ends on a word that holds one beat. That
half word is written on the first clock on which its slot neither reads nor
writes, which is at the latest the second clock of the next line, when the
next line's first word goes to another slot. Each macro therefore has an
address of its own. Flush lines pass through the buffers like input lines.

Every ``A_DOUT`` bit is captured by a flip-flop at the macro with no logic in
front of it. The macros' ``A_CLK`` and ``A_BIST_CLK`` share one gated clock,
enabled by the pipeline advance or by MBIST activity. During MBIST the collars
own the macros, and in scan mode both memory enables are held low.

4.2 Windows and latency
-----------------------

The output row ``y`` leaves while input row ``y + 4`` enters: one line in the
raw 3 x 3 window, two in the merged 5 x 5 window and one in the white 3 x 3
window. A window holds three beats, and its center beat lags the newest by one
beat. After the last beat of a line the window shifts once more on the next
clock if no beat arrives, so the end of a line leaves with the same latency as
the rest. Table 6 gives the pipeline budget in clocks.

.. table:: Table 6. Pipeline budget

   ============================================  ======
   Stage                                         Clocks
   ============================================  ======
   Input register and black level                2
   Raw buffer read and gain merge                6
   Merged buffer read and white reconstruction   10
   White buffer read                             2
   Color reconstruction, window to RGB           12 at most
   Output register                               1
   Window centering, three windows               4
   Total                                         37
   ============================================  ======

The latency of a pixel is the clock on which its output beat is transferred,
minus the clock on which its input beat was transferred, minus four input line
periods. It is at most 40 clocks and is the same for every pixel of every
frame while ``m_axis_tready`` is high and lines follow each other at a
constant period.

Color reconstruction takes the merged samples of its three rows from the
merged buffer's read, together with the white value computed from the same
read, so the two windows always meet on the same pixels.

4.3 Frames, flush lines and throughput
--------------------------------------

Row counters run across the frame boundary. The first four lines of a frame
that follows at once push out the last four lines of the frame before it, and
the windows replicate that frame's bottom edge. Back-to-back lines and frames
with no blanking therefore stream at two pixels a clock.

When no further line arrives, the last four lines are pushed out by flush
lines. The input stage measures the longest line period ``P`` of the frame,
from one accepted first beat of a line to the next. The line timer counts only
clocks on which the pipeline advances, so clocks stalled by ``m_axis_tready``
count neither in a period nor toward a flush line. When the last line of a
frame has started and no start of frame has been accepted for ``P`` plus two
clocks, the input stage starts a flush line. Its first beat is issued on clock
``L + P + 2``, ``L`` being the clock that took the last line's first beat, or
on the clock after the last line's last beat if that is later, unless a start
of frame is accepted on that clock. A flush line issues one beat a clock for
the frame's line length ``B`` in beats and then waits for the rest of the
period. Up to four flush lines follow each other at the period ``P``, so when
the first starts on clock ``L + P + 2`` the fourth issues its beats on clocks
``L + 4P + 2`` to ``L + 4P + B + 1``. ``s_axis_tready`` is low for every beat
of a flush line after the first. A start of frame that arrives during those
beats waits until the flush line's last beat, and one that arrives between
flush lines is accepted at once, unless the line length or frame height has
changed (section 5.3). Flush lines produce no output.

A readout whose line starts lie at most two clocks later than ``P`` therefore
sees no backpressure when it has no vertical blanking, or at least four line
times of it, with a line period at least two clocks longer than a line's
beats. With a shorter period a start of frame at ``L + 5P`` meets the fourth
flush line. For example, with 16-pixel lines at a period of 8 clocks and a
frame height of 4, a start of frame 40 clocks after the last line's start
waits 2 clocks and sets ``IN_STALL``. The sensor's own timing, about 1,497
clocks a line for 960 beats, meets the condition.

The line timer is 16 bits wide, so the longest line period that the block
supports is 65,533 clocks (570 us at 115 MHz). With a longer period the first
flush line starts as soon as the last line ends, and a frame that arrives
during it waits. The output is still correct. The testbench's ``long_line``
test shows this case at 65,534 clocks and is kept outside the bench runs.

4.4 Backpressure
----------------

When ``m_axis_tready`` is low, the skid buffer of the output stage fills and
the whole pipeline stalls through its clock gates, and ``s_axis_tready``
falls. The pipeline restarts as soon as the skid buffer has room again.
Latency and throughput are specified with ``m_axis_tready`` high.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

Table 7 lists the clocks. Setup uncertainty is 0.26 ns and hold uncertainty
50 ps in every mode, with 5% OCV derates early and late.

.. table:: Table 7. Clocks

   ===============  ===================  ==========================================================
   Clock            Period               Domain
   ===============  ===================  ==========================================================
   ``clk``          8.695 ns (115 MHz)   datapath, line buffers, MBIST, scan shift
   ``axil_aclk``    17.39 ns (57.5 MHz)  register file, ``clk`` divided by two with rising edges aligned
   ``tck``          50 ns (20 MHz)       TAP, asynchronous to both
   ===============  ===================  ==========================================================

The ``clk`` and ``axil_aclk`` domains are timed as synchronous. MBIST requests
and status cross between ``tck`` and ``clk`` through two-stage synchronizers
with a four-phase handshake.

Every register sits behind at most one clock gate, and every gate is driven
by the ungated ``clk``. Each pipeline unit gates its registers with
``advance`` or ``clear``. The window registers of gain merge, white
reconstruction and color reconstruction also wait for a shift of the window,
so they have a gate of their own (``u_window/u_shift_gate``) beside the
unit's gate, whose enable is the unit's enable and the shift combined before
its latch. Release 1.0 drove that gate from the unit's gated clock, which put
the window registers behind two gates in series. Both structures load every
register in the same cycles with the same values, and ``make
check-gate-equivalence`` proves each of the three units equal to release
1.0's RTL by induction, with the gate cell taken as a latch that is open while
``clk`` is low. The combined enable starts at the unit's gated registers and
at the unit's enable, and ends at a latch that closes on the rising edge of
``clk``. It is timed as a full-cycle path on ``clk``, like the unit's own
enable, as a clock-gating setup check at the gate's ``GATE`` pin. At the
slow corner after the clock tree (run R6's ``4_cts.odb``, placement
parasitics, ``func``), the tightest of the three window gates has 1.339 ns
of slack, at ``u_color_recon/u_window/u_shift_gate``, and the tightest unit
gate 2.757 ns, at ``u_gain_merge/u_clock_gate``. Both start at the MBIST
sequencer's ``active`` flip-flop.

5.2 Resets
----------

Each of ``rst_n`` and ``axil_aresetn`` enters its domain through a reset
synchronizer. The synchronizer's output clears the port handshake flip-flops
at once, so the port closes as the reset is asserted. The rest of the domain
takes the reset one clock later on its own clock edge and leaves it
synchronously. The TAP's flip-flops are all reset directly by ``trst_n``, so
the TAP and its MBIST request return to idle without a TCK edge and the first
TCK edge after release counts. In scan mode the synchronizers are bypassed.
What each reset does alone is given in the interface document, section 5.

5.3 Frame settings
------------------

The input stage copies every frame setting into one snapshot on the clock on
which it accepts a start of frame. Each later stage loads its working copy
from the stage before it when the first row of the frame reaches it. A
register written during a frame therefore applies from the next start of frame
on, to whole frames only. A change of line length or frame height holds
``s_axis_tready`` low from the end of the frame until four flush lines of the
old geometry have run. A start of frame after a reset of ``rst_n`` or an MBIST
run never waits for flush lines.

5.4 Modes
---------

.. table:: Table 8. Modes

   =========  ===============================================  ======================================
   Mode       Clocks                                           Case analysis
   =========  ===============================================  ======================================
   ``func``   as Table 7                                       ``scan_mode`` = 0, ``scan_enable`` = 0
   ``shift``  every clock port at one 40 ns waveform           ``scan_mode`` = 1
   ``bist``   as Table 7                                       as ``func``, MBIST active held at 1
   =========  ===============================================  ======================================

5.5 Repair margins
------------------

The ECO stage and the three rounds after it time the three modes of
section 5.4 together, each at the slow and at the fast corner, with each
mode's port budgets resolved one corner at a time. Every round repairs to
these margins, so that the rerouting of a later round, and another draw of
the same flow, stays inside the limits:

- slew and capacitance to 90% of the Liberty limit (2.507 ns and 300 fF for
  the cells, 0.595 ns at the SRAM inputs and 64 fF at the SRAM outputs)
- fanout to the limit of eight loads, antenna diodes aside
- hold to +0.05 ns in every mode at both corners
- the crossings between ``clk`` and ``axil_aclk`` in ``func`` and ``bist``
  with 0.25 ns more hold and setup uncertainty than the constraints give,
  for the window of the integration notes, section 2

Rerouting changes the capacitance of nets whose pins stay as they were. In
run R5's last design-rule round, 99.9% of such nets over 10 fF moved by
4.1% or less, and in an earlier trial a capture flip-flop moved from under
270 fF to 301.5 fF, so slew and capacitance are repaired to 90% of the
limit. A fanout does not move with routing and is held at the limit. The
window on the crossings stays in the flow's own view and is never written
to the hand-off constraints.

Each SRAM output feeds one capture flip-flop, but the placer pulls that
flip-flop towards its loads in the logic band. On run R5,
``u_merged_linebuf/u_upper_even`` ``A_DOUT[30]`` carried 63.82 fF of its
64 fF limit, 61.2 fF of it in the wire to a flip-flop 280 um away. A round
that finds an SRAM output over 57.6 fF puts an ``sg13g2_buf_8`` beside the
pin, which takes the wire. Every cell output of the kit has the same 300 fF
limit, so a larger size does not reduce a capacitance. A logic driver over
270 fF keeps its near loads and drives the far ones through an
``sg13g2_buf_8`` placed halfway to them.

The stage ``5_7_fix`` works on the routed database of the last
design-rule round and routes again only the nets that it changes:

- a net over the slew margin whose loads lie more than 400 um from its
  driver gets a chain of ``sg13g2_buf_8`` repeaters, each beside the nearest
  load beyond 400 um of the one before (the BIST command nets run 2 mm
  along the SRAM column, where the halfway point lies on a macro)
- an antenna diode on a net over the capacitance margin that lies more than
  50 um from every other pin of its net is moved beside the net's driver (a
  round that puts a net's far loads behind a buffer leaves their diodes on
  the driver's net, and their wire with them), and the design-rule round
  runs once more
- every register that captures a path under +0.36 ns of setup at the slow
  corner, in any mode, is clocked later through a delay cell
  (``sg13g2_buf_2``, ``sg13g2_dlygate4sd1_1`` or ``sg13g2_dlygate4sd2_1``)
  between its leaf and its clock pin, where hold at each of its inputs
  keeps +0.05 ns and the paths that it launches keep +0.36 ns with the
  cell's delay; a scan data input whose hold would then fall under the
  margin gets a delay cell of the same kind ahead of it
- setup repair by sizing and pin swaps, to +0.36 ns

A later capture clock is skew within one clock, not an exception: the
sign-off command times every such path at every corner as it stands. A
third design-rule pass, stage ``5_8_touch``, then takes that stage's routed
database as the second pass takes the first's, since the stage's own
routing can move a net that it did not change over a margin (in trial F16,
an SRAM output went from under 57.6 fF to 58.1 fF).

6 Test
======

6.1 Scan
--------

Every register but the spare flip-flops (section 7.6) is in one of eight
scan chains, balanced to within one flip-flop and stitched by location, with ``scan_in[7:0]`` and
``scan_out[7:0]`` on the south edge. Clock gates are ``sg13g2_slgcp_1`` with
``scan_enable`` on their test input. In scan mode both memory enables of every
macro are held low, and the reset synchronizers are bypassed.

The tester's shift clock reaches ``clk``, ``axil_aclk`` and ``tck`` through
separate paths on the chip, so their edges are not aligned to within the
50 ps of hold uncertainty. Within a chain the flip-flops are therefore grouped
by clock domain, and a lockup latch (``scan_lockup_*``, ``sg13g2_dllrq_1``)
that is open while the launching clock is low is placed at every crossing. The
domains follow each other in the order ``tck``, ``clk``, ``axil_aclk``, so
chain 0 crosses from ``tck`` to ``clk``, chain 7 crosses from ``clk`` to
``axil_aclk``, and no chain passes between ``tck`` and ``axil_aclk``. The
TAP's falling-edge flip-flop (``tdo``) heads chain 0, because in mid-chain it
would pass on the bit of the flip-flop before it and hold none of its own. It
takes ``scan_in[0]`` and ``scan_enable`` through two latches
(``scan_lockup_head_0_data`` and ``scan_lockup_head_0_enable``,
``sg13g2_dlhrq_1``) on its own clock and reset, which are open while ``tck``
is low. They hold both from the rising edge of ``tck`` to the falling edge on
which the head captures, so the head takes them as a rising-edge head would.
The enable latch takes ``scan_enable`` from the port's input buffer, and every
other load takes it through the fanout tree behind ``scan_enable_tree_buffer``.
No chain ends on the first stage of a synchronizer.

The first stage of the MBIST request synchronizer from ``tck`` to ``clk``
takes its scan input while ``scan_enable`` is high, so the shift mode leaves
out the hold check on its functional input. The shift simulation checks that
``scan_enable`` is high at every edge of every clock port and that the
flip-flop's own scan enable is high at every one of its clock edges.

6.2 Shift timing
----------------

The tester shifts at 25 MHz with one waveform on all three clock ports, and
holds ``scan_mode`` and ``scan_enable`` high throughout. Between shift and
capture ``scan_enable`` changes with the timing of ``scan_in``, so the shift
mode times its paths at the tester period instead of holding it by case
analysis. Table 9 gives one 40 ns shift cycle at the earliest clock port. The edges at each other port
come later by that port's skew, within the figures of Table 11.

.. table:: Table 9. Shift cycle

   ========================================  ===========  ====================================
   Event                                     In cycle     From the earliest rising edge
   ========================================  ===========  ====================================
   ``scan_out[7:0]`` strobed                 1 ns         9 ns before, 31 ns after the last
   ``scan_in[7:0]`` driven, held 40 ns       2 ns         8 ns before
   Rising edge at the earliest clock port    10 ns        0
   Falling edge at the earliest clock port   30 ns        20 ns after
   ========================================  ===========  ====================================

Two structures bound the skew between the clock ports. A lockup latch open
while its launching clock is low passes the launched bit half a period after
the launching edge and holds it until half a period after the next one. The
capturing flip-flop therefore takes the right bit while its edge lies within
half a period (20 ns) of the launching edge either way, less the difference
in clock insertion delay (2.8 ns from ``tck`` to ``clk`` at the slow corner),
the latch delay and the setup or hold time. The latches at the head of
chain 0 close on the rising edge of ``tck``, and ``scan_in`` changes 32 ns
after the earliest rising edge, so ``tck`` may lag the earliest port by
about 32 ns, corrected by the insertion delays and the latch's hold time.
The rising-edge heads of the other chains and the tails at the ``scan_out``
strobe leave more room. Table 10 gives every bound, from the timing with the
clock ports aligned: the head of chain 0 from release 1.3's placed layout
with ideal clocks (trial H3), and the others from release 1.2's routed
layout.

.. table:: Table 10. Skew bounds in shift

   =================================================================  =======  =======
   Bound                                                              Slow     Fast
   =================================================================  =======  =======
   Lockup latch from ``tck`` to ``clk``, ``clk`` later                17.8 ns  18.9 ns
   Lockup latch from ``tck`` to ``clk``, ``clk`` earlier              21.3 ns  20.5 ns
   Lockup latch from ``clk`` to ``axil_aclk``, ``axil_aclk`` later    20.7 ns  20.4 ns
   Lockup latch from ``clk`` to ``axil_aclk``, ``axil_aclk`` earlier  18.0 ns  18.9 ns
   Head of chain 0, ``tck`` after the earliest port                   32.3 ns  32.1 ns
   Heads of chains 1 to 7, ``clk`` after the earliest port            29.5 ns  30.8 ns
   Tails, the last clock of a chain after the earliest port           25.7 ns  28.6 ns
   =================================================================  =======  =======

Table 11 gives the largest skew that the chains must tolerate in each order
of the clock ports. In the order in which the chains cross the domains, a
quarter period at each crossing leaves 7.8 ns to the latch from ``tck`` to
``clk`` and 5.7 ns to the tails. In the reverse order it leaves 8.0 ns to
the latch from ``clk`` to ``axil_aclk`` and 12.3 ns to the head of chain 0.

.. table:: Table 11. Skew between the clock ports in shift

   ==================================  ==============================================================
   Order of the edges                  Largest skew
   ==================================  ==============================================================
   ``tck``, ``clk``, ``axil_aclk``     10 ns at each crossing, 20 ns from ``tck`` to ``axil_aclk``
   ``axil_aclk``, ``clk``, ``tck``     10 ns at each crossing, 20 ns from ``axil_aclk`` to ``tck``
   ==================================  ==============================================================

The shift simulation runs at both figures of Table 11, and in the reverse
order at half of it. Its cell models have no delays but 0.1 ns at every latch
output, so it places the crossing bounds at exactly 20 ns and the head's at
32 ns.

6.3 Memory BIST
---------------

One sequencer runs a March C- test on all ten macros at once, with solid
data backgrounds:

.. code-block:: text

   up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

A collar at each macro registers the broadcast command and compares the
captured ``A_DOUT`` with the expected word on the next clock. A mismatch sets
that macro's fail flag, which stays set until the next run starts. MBIST is
started and read from the TAP and from the register file, and its effect on
the datapath is given in the interface document. ``A_BIST_EN`` changes only
with both memory enables low on the clock before and the clock after.

6.4 TAP
-------

The TAP is an IEEE 1149.1 controller with the BYPASS, IDCODE and MBIST
instructions. It has no boundary-scan register, because the block's ports lie
inside the chip.

7 Floorplan
===========

7.1 Outline
-----------

The block is a rectangle 1.4 times as tall as it is wide, sized for a
starting utilization of 53%. Utilization is the area of the standard cells
and macros over the core area, as OpenROAD reports it, with the cells counted
as placed at the floorplan after the scan flip-flops have been substituted.
The core follows from the two areas. The die adds a margin of 10 um on the
west and east and 14 um on the south and north, which keeps the 1.4:1 ratio.

.. code-block:: text

   A_macros = 10 x 784.48 um x 191.34 um  = 1.501 mm2
   A_core   = (A_cells + A_macros) / 0.53
   W_core   = sqrt(A_core / 1.4)
   H_core   = 1.4 x W_core
   W_die    = W_core + 20 um
   H_die    = H_core + 28 um

The floorplan script rounds the core to whole sites (0.48 um) and rows
(3.78 um), and the die margins to 10.08 um and 15.12 um. Table 12 applies the
formulas to the trial synthesis, whose cell area with every register at the
size of its scan twin is 0.937 mm2, against the 0.58 mm2 of the plan. The
outline is fixed at RTL freeze.

.. list-table:: Table 12. Outline from the trial synthesis
   :header-rows: 1

   * - Quantity
     - Value
     - Note
   * - Cell area ``A_cells``
     - 0.937 mm2
     - 50,165 cells, 8,814 scan registers
   * - Macro area ``A_macros``
     - 1.501 mm2
     -
   * - Core area
     - 4.600 mm2
     - 53.0% utilization as built
   * - Core, width x height
     - 1,811.04 x 2,540.16 um
     - 1.403:1
   * - Die, width x height
     - 1,831.20 x 2,570.40 um
     -
   * - Logic band width
     - 1,026.6 um
     - core width less one macro length
   * - Channel height
     - 124.55 um
     - section 7.2
   * - Column margin with 80 um channels
     - 222.8 um
     - section 7.2

7.2 Macro column
----------------

The ten macros stand in one column against the east core edge, from the
south core edge to the north core edge, in five facing pairs. In each pair
the northern macro is placed in R0 with its pins facing south and the
southern macro in MX with its pins facing north, and the two share the
channel between them. Macros are never rotated. Their supply pins are Metal4
stripes running north-south across the macro, and the east-west Metal5 straps
of the grid can only connect to them where they cross. Pairs meet back to
back with a gap of at least 1.8 um. The macro's Metal2 shapes end 0.025 um
from its back edge, so two macros placed edge to edge break Metal2 spacing.
Its column N-wells also end on the back edge, and the kit's NW.b1 rule keeps
N-wells of different nets 1.8 um apart. The sign-off DRC input holds the
macro without its well ties, so facing wells count as different nets there.

The channel height follows from the core height:

.. code-block:: text

   h_channel = (H_core - 10 x 191.34 um - 4 x 1.8 um) / 5      at least 80 um

The floorplan script computes it and stops when it falls under 80 um. An
80 um channel holds about 190 tracks on each of Metal3 and Metal5, enough
for the 232 nets at the mouth of the white channel and the local wiring of
its cells. In the fixed outline the channels are 123.91 um high. With
80 um channels the column would need 2,320.6 um of the 2,540.16 um core
height.

Rows are cut around the macros. A cell's N-well reaches 0.39 um past its VDD
rail and the macro's 0.225 um past its pin edge, so a row stands at least
2.42 um off a pin edge, and 2.1 um off the macro's west edge, where cell
wells reach 0.3 um past a row's end. The channel rows also end 56.1 um short
of the east core edge, under the supply trunks, whose stacked vias take
every routing layer at each rail (section 8.3).

Table 13 lists the column from north to south, with the macro indices of the
interface document. The channels are given as heights above the south core
edge.

.. list-table:: Table 13. Macro column
   :header-rows: 1

   * - Pair
     - North macro, R0
     - South macro, MX
     - Channel (um)
   * - Raw even
     - 0, raw, high gain, even
     - 1, raw, low gain, even
     - 2,224.91 to 2,348.82
   * - Raw odd
     - 2, raw, high gain, odd
     - 3, raw, low gain, odd
     - 1,716.52 to 1,840.43
   * - Merged even
     - 4, merged, lines 1-2, even
     - 5, merged, lines 3-4, even
     - 1,208.13 to 1,332.04
   * - Merged odd
     - 6, merged, lines 1-2, odd
     - 7, merged, lines 3-4, odd
     - 699.74 to 823.65
   * - White
     - 8, white, even
     - 9, white, odd
     - 191.35 to 315.26

A channel contains the ``A_DOUT`` capture flip-flops of its two macros along
their pins, their write-data and address registers and their BIST collars. No
signal crosses a macro north-south, because Metal1 to Metal4 are blocked,
Metal5 runs east-west and TopMetal1 is kept for the grid. Over a macro,
Metal3 is blocked and Metal4 holds the supply stripes, so no net can climb to
Metal5 there either. The nets of a channel therefore leave westward on Metal3
and Metal5 within the channel.

7.3 Pins
--------

Both streams use the west edge. The input group faces the input stage in the
north and the output group faces the output stage in the south-west. The
south pins lie west of the macro column, next to the units that use them,
because the lowest macro's back edge lies on the south core edge. The only
supply pins are the taps of section 8.3. Table 14 gives the order.

.. table:: Table 14. Pin order

   ======  ================  =====  ==========================================================================
   Edge    Group             Pins   Order
   ======  ================  =====  ==========================================================================
   West    Input bits        48     ``s_axis_tdata[0]`` to ``s_axis_tdata[47]``, north to south
   West    Input controls    4      ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
   West    Output bits       96     ``m_axis_tdata[0]`` to ``m_axis_tdata[95]``
   West    Output controls   4      ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
   South   AXI4-Lite         98     ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``, ``s_axil_r*``, from the west
   South   TAP               3      ``tap_tms``, ``tap_tdi``, ``tap_tdo``
   South   Clocks            3      ``clk``, ``axil_aclk``, ``tck``
   South   Resets            3      ``rst_n``, ``axil_aresetn``, ``trst_n``
   South   Scan              18     ``scan_enable``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   ======  ================  =====  ==========================================================================

7.4 Unit placement
------------------

The logic band fills the west of the core in data-flow order. The register
file, TAP, MBIST sequencer and reset synchronizers lie along the south edge by
their pins, where the ``clk`` root also enters. Above them follow color
reconstruction with its dividers, white reconstruction, and gain merge at the
north edge, each unit with the control logic of the line buffer that it reads.
The output stage lies at the south-west by the output pins, and the input
stage at the north-west by the input pins. The floorplan script finds macros,
pins and units by query and gives each unit its region.

The regions tile the whole band, each with a height in proportion to its cell
area, so every unit is placed at the same density (0.334 of the band at the
floorplan). Color reconstruction, half of the logic, then faces the white
and both merged channels, white reconstruction the raw odd channel, and gain
merge the raw even channel. Regions sized at a density of 0.5 around the
channels that each unit reads left a third of the band empty and overflowed
in global routing at the channel mouths and inside the packed regions (runs
G1 and G2 in the table of runs). The regions are removed once every cell is
placed, ahead of antenna repair and detailed routing.

7.5 Routing layers
------------------

Signals use Metal1 to Metal5, and the grid uses Metal5 and TopMetal1 above
the Metal1 followpins. TopMetal2 belongs to the chip, and the block draws
nothing on it. Table 15 gives the use of each layer.

.. table:: Table 15. Layers

   ===========  ============  ======================================================================
   Layer        Direction     Use
   ===========  ============  ======================================================================
   Metal1       east-west     cell wiring, followpins
   Metal2       north-south   signals, blocked over the macros
   Metal3       east-west     signals, blocked over the macros
   Metal4       north-south   signals, blocked over the macros except for their supply pins
   Metal5       east-west     signals in the band and channels, grid over the macro bodies and band
   TopMetal1    north-south   grid and tap pins
   TopMetal2    east-west     chip only
   ===========  ============  ======================================================================

7.6 Spare cells
---------------

The base layers carry spare cells, so that a small change of function after
tape-out can be made in the metal layers alone. They stand in 80 clusters,
and each cluster contains 14 spare cells and the five tie cells that hold
their inputs:

- two scan flip-flops with reset (``sg13g2_sdfrbpq_1``, the register cell of
  the design)
- three NAND2, two NOR2, two inverters and two buffers (``sg13g2_buf_2``)
- one 2-input multiplexer, one XOR2 and one AND-OR gate (``sg13g2_a21o_1``)

The 1,120 spare cells are 2.1% of the 53,717 cells of release 1.0's
synthesized netlist. With the 400 tie cells they take 21,918 um2, which
raises the utilization by 0.48 points.

Every spare input is tied low through an ``sg13g2_tielo``, except the
flip-flop's ``RESET_B``, which is tied inactive through an ``sg13g2_tiehi``.
A tie cell drives at most eight inputs, the kit's fanout limit, and every
spare output is left open. The ``CLK``, ``D``, ``SCD`` and ``SCE`` pins of a
spare flip-flop are thus on tie nets. It lies on no clock net, so the tree
builder does not take it as a sink, and it stays off the scan chains, which
then keep their length and patterns in every metal revision. A change that
uses a spare flip-flop connects its clock and reset in the metal layers, and
the flip-flop is then not covered by scan.

Every register must lie within 150 um of the centre of a cluster. The grid
is laid out for 146 um, because packing a cluster's cells on the rows moves
its centre a few um off its grid point. The logic band, 1,026.72 x 2,540.16
um, takes five columns of 205.34 um, the fewest no wider than 146 um times
the square root of 2. A cell of that width may be up to 207.6 um high for
its corners to lie within 146 um of its centre, so the band takes 13 rows of
195.40 um. A cluster stands at the centre of each of the 65 cells, and no
point of the band lies more than half a cell diagonal (141.7 um) from a grid
point. The rows of a channel run 728.16 um from the band to 56 um short of
the east core edge, and a channel is at most 124.74 um high. Three clusters
on its centre line, 242.72 um apart, leave no point of it more than 136.4 um
from one.

The flow places the clusters in stage ``3_1_spares``, after global placement
and scan stitching and before detailed placement. The grid is found from the
placement regions (section 7.4), and each cluster joins the region of the
unit in which its grid point lies. Its cells are laid out in three runs of
about equal width on the rows nearest the point, each centred on the point
inside the region, and fixed there (``FIRM``). Detailed placement legalizes
the rest of the design around them, and mirroring, the clock-tree stage and
the ECO stages leave them in place. No spare cell carries ``dont_touch``,
because a ``dont_touch`` flip-flop stops the tree builder (ODB-0370). The
floorplan check fails when a spare cell is not fixed or a register lies more
than 150 um from every cluster centre. The integration notes list the cells
and how to find them.

7.7 Metal revisions
-------------------

A metal revision changes the function in Metal1 to Metal5 and Via1 to Via4
alone, on the layout of the release before it. The flow builds that base
from the earlier release's RTL, which a committed patch recovers from the
current RTL, and the stage of the change starts only if the base databases
match the SHA-256 prefixes of the earlier release run. The change is
wired from spare cells and existing nets. No cell is added, removed, moved
or resized, and no antenna diode is added. Timing is repaired with spare
buffers and routing, and antenna violations with layer changes. The grid
stays as it is. The sign-off command compares the final layout with the base
and must find the same cells in the same places, the same ports, pins and
outline, and the same top grid layers.

Release 1.2 is the first metal revision. It adds ``STATUS.IN_STALL`` and
sets the low byte of ``ID`` (interface description, section 2). The flag
takes two spare flip-flops. The register file's write registers hold for
one ``axil_aclk`` period, two ``clk`` edges, and the flag must be cleared on
the second of them, the edge that performs the write, so that a read on
that edge returns the old value. The second flip-flop copies the decoded
write one ``clk`` later and marks that edge. Both flip-flops take their
clock from the ``clk`` leaf of the input stage's own status flags and their
reset from the same reset net. They are off the scan chains, whose lengths
and patterns stay as they were (section 6.1).

8 Power grid
============

8.1 Peak load
-------------

The grid is designed for the peak load, the higher of two cases: a frame of
maximum texture with no blanking, and MBIST on all ten macros at once. In
both cases every macro makes one access a clock, half of them reads and half
writes, since March C- also reads five times and writes five times an
address. Table 16 estimates both from the typical Liberty models (1.20 V,
25 C). The macro figures are read from the ``A_CLK`` pin of the macro's
model, 68.8967 pJ for a read (``A_MEN & !A_WEN & A_REN``) and 80.0160 pJ
for a write (``A_MEN & A_WEN & !A_REN``), and from its ``A_DIN`` pins,
0.2260 pJ for a rising and 0.1028 pJ for a falling toggle. Macro leakage
(0.4 uW each) is left out. The logic figure rests on the planned structures,
about 5,000 registers whose clock pins alone take 14.7 mW, and is replaced by
the power check on the final netlist.

.. table:: Table 16. Peak load (estimate)

   ===================================================================  ===========  ================================
   Load                                                                 Functional   MBIST
   ===================================================================  ===========  ================================
   Macro accesses, ten macros at 74.46 pJ on average and 115 MHz        85.6 mW      85.6 mW
   Macro data inputs, 576 bits at 0.25 toggles a clock                  2.7 mW       0, solid data backgrounds
   Logic and clock tree                                                 50 mW        30 mW at most, data static
   Total                                                                138 mW       116 mW at most
   ===================================================================  ===========  ================================

The power check on the first layout's final netlist (run G5, typical corner,
activity of the maximum-texture workload and of MBIST on all ten macros)
replaces these estimates: 206.6 mW for the workload and 152.5 mW for MBIST.
On run G1's clock-tree database the workload split into 88.0 mW of macros,
79.2 mW of logic and 37.4 mW of clock tree. The grid is sized for the
figures of run G5.

The functional case is the peak, 206.6 mW. At 1.25 times peak the block
draws 258 mW, 215 mA a rail.

From release 1.3 on, the macros make five reads and two writes a clock in
the workload (section 4.1), while MBIST still makes ten accesses a clock.
The grid keeps its size, and section 8.5 gives the workload budget.

The power check measures both cases on the routed database with its own
extraction at nominal values, with the kit's rules and via resistances as
the flow's extraction uses them. It stops when a net with a load has no
extracted wire in the typical corner, so that no wire is left to an
estimate. On release 1.3 (run R11) it gives 174.33 mW for the workload and
146.87 mW for MBIST.

8.2 Limits
----------

The static drop must stay within 2% of the 1.2 V supply, 24 mV a rail, at
1.25 times peak power. The project's own checks hold the design to it.
``make peak-power`` computes the power of both peak cases at the typical
corner on the routed database, with the parasitics extracted from it
(nominal extraction). ``make ir-check`` solves each rail for both cases at
1.25 times that power, with the five taps of the rail as the only sources.
The current density of every grid wire and via, the current through each tap
(``make tap-currents``) and the IR and current-density maps come from the
same solutions.

The sign-off command judges the drop at its own power figure, from its own
workload run on the final netlist with its own extraction, and not at the
workload peak of the project's power check. It applies no factor of 1.25, so
its limit at that power is 1.6% (2% / 1.25). On release 1.3 (run R11) its
power figure is 148.16 mW and its drop 8.54 mV (0.71%).

Every wire and via of the grid must carry under 70% of its DC limit at
1.25 times peak. Table 17 gives the limits of the grid layers as the kit's
technology LEF states them (``DCCURRENTDENSITY AVERAGE``). The values of the
cut layers are a current per via, as the SG13G2 Process Specification gives
them (section 2.15, Maximum Current Densities, for 11 years at 105 C), and
not a current per square micron. The sign-off command does not judge current
density, which is checked on the maps.

.. table:: Table 17. Current limits

   ===========  ==========  ==========  ============
   Layer        LEF value   Unit        70% bar
   ===========  ==========  ==========  ============
   Metal5       2           mA/um       1.4 mA/um
   TopMetal1    15          mA/um       10.5 mA/um
   Via4         0.4         mA a via    0.28 mA
   TopVia1      1.4         mA a via    0.98 mA
   ===========  ==========  ==========  ============

8.3 Taps and structure
----------------------

The chip joins the grid from its TopMetal2 core straps at five taps a rail,
all on the east edge: at the south-east corner, at one quarter, one half and
three quarters of the height, and at the north-east corner. Each tap is a
TopMetal1 pin on the trunk of its rail, as wide as the trunk and 20 um long.
Table 18 lists the parts of the grid. Offsets count from the core's lower
left corner, and a Metal5 slot is the line midway between two Metal1 rails.

.. table:: Table 18. Grid

   ==============  ===========  ============  ====================  ==================  ==========================================================
   Part            Layer        Direction     Width and pitch       Share a rail        Extent
   ==============  ===========  ============  ====================  ==================  ==========================================================
   Trunks          TopMetal1    north-south   20 um, 4 um apart     one each            east end of the core, full height, carry the taps
   Straps          TopMetal1    north-south   4 um, 40 um a rail    10%                 whole core west of the trunks, stacked vias to the rails
   Band straps     Metal5       east-west     2.6 um, 11.34 um      22.9%               whole core width beside the macro bodies, band only in the
                                                                                        channel rows, on slots 0.5 and 1.5 of every three rows
   Column straps   Metal5       east-west     4.4 um, 22.68 um      19.4%               macro bodies only, on slot 2.5 of every three rows
   Followpins      Metal1       east-west     0.44 um, every row    5.8%                every row
   ==============  ===========  ============  ====================  ==================  ==========================================================

Over the macro bodies the band and column straps together take 41% of
Metal5 a rail, as the grid script measures it. They cross each macro's Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join them with Via4 arrays.
Band and column straps meet only on the TopMetal1 straps above them, through
the TopVia1 arrays that the grid generator places at every crossing, and no
strap of one rail runs on a layer where it could cross the other rail. A
band strap, 2.6 um wide, clears the 0.62 um Metal5 pads of the other rail's
stacked vias by 0.28 um, above the kit's 0.24 um wide-metal spacing. Over
the macro bodies there are no rails, so the column strap is 4.4 um wide,
clipped to the body, and keeps 0.28 um from the band straps on either side.
The channels get no grid straps on Metal5, because a channel can only route
on its own tracks (section 7.2). Their cells are fed from the TopMetal1
straps through stacked vias, whose pads on Metal2 to Metal5 stand every
40 um along each rail and take part of the channel's tracks. The band
straps in the channel rows stop 40 um short of the macro column, which
leaves the nets at a channel's mouth room to turn.

Grid Metal5 takes 52.2% of the die. With the signal wiring it must stay
under the kit's global Metal5 density of 60% (Mn.k) and under 75% in every
800 x 800 um window (M5Fil.k). ``make metal-density`` measures each metal
layer of the routed GDS over the block and in every 800 um window on a
20 um step, as routed and after the kit's own fill, and fails on a maximum
that fill cannot cure. The figures are in the integration notes, section
13. TopMetal1 takes 21% of the die, under the kit's global minimum of 25%
(TM1.c), so the chip's fill must bring TopMetal1 up.

8.4 Drop budget
---------------

Current crosses the die from east to west, and Metal5 (0.103 ohm a square)
is the only east-west grid layer. The drop of one rail is budgeted on three
paths in series: the trunk between two taps, the crossing of the macro
column on the Metal5 over the macro bodies (1,913 um of the 2,540 um core
height, with the channel rails beside it), and the spread over the band on
Metal5 and the Metal1 rails. The macro current is drawn evenly along the
crossing, 10% of the logic current in the channels, and the rest evenly over
the band. Vias and stacks are taken as ideal. Table 19 gives the budget at
1.25 times each peak of run G5 (section 8.1), as the script
``scripts/grid_budget.py`` computes it.

.. table:: Table 19. Drop budget of one rail at 1.25 times peak (model)

   ==================================  ========  ========  =======  ========  ======  ========  ============
   Case                                Current   Band      Trunk    Column    Band    Total     Metal5 peak
   ==================================  ========  ========  =======  ========  ======  ========  ============
   Workload peak, first layout grid    215.2 mA  111.2 mA  0.9 mV   20.7 mV   12.2    33.8 mV   0.375 mA/um
   Workload peak, this grid            215.2 mA  111.2 mA  0.9 mV   14.9 mV   8.5     24.3 mV   0.266 mA/um
   MBIST peak, this grid               158.9 mA  62.2 mA   0.7 mV   10.1 mV   4.7     15.5 mV   0.196 mA/um
   ==================================  ========  ========  =======  ========  ======  ========  ============

The model is an upper bound, not a pass. Counting the trunk alone north to
south adds 3.6 mV, and logic crowded into the west half of the band adds
about 4 mV to the band term. On the first layout, whose grid the model puts
at 33.8 mV, the project's IR check on the technology LEF's resistances
measured 15.8 mV on VDD and 17.5 mV on VSS (run G5, corrected check, see
below), so the model overstates the drop about two times. The column
crossing is its largest term. Its Metal5 share is raised from 30% to 41% a
rail, where no signal can use Metal5, and the band's from 14.5% to 22% a
rail. The band's Metal5 demand in run G5's global route was 16% of its
derated capacity, and the overflow lay in the merged even channel, not in
the band, so the band can give up the extra Metal5 to the grid. The drop
is checked with one IR run at placement before routing, and again on the
routed layout.

The IR check sets the technology LEF's resistances before it solves, as the
sign-off command does. The database holds the flow's per-length fits for
minimum-width signal wires instead (Metal1 at 1.367 ohm a square against the
kit's 0.135, and Via1 to Via4 at 2 ohm a cut against 20). Read with those, the
first layout's drop was 27.4 mV, and with the LEF's values 17.5 mV on VSS (run
G5). On that layout and at the same power the sign-off command's workload gave
16.9 and 18.7 mV, because less of its power lies in the macros beside the
taps, so that load is the more pessimistic of the two.

Current density stays well inside the bars. The Metal5 crossing carries at
most 0.27 mA/um, 13% of its limit, and the trunk about 1.35 mA/um. Where a
trunk feeds the straps over one macro body, each strap carries under 1 mA
through arrays of over 40 TopVia1 cuts, about 0.02 mA a cut. The channel
rails carry the column crossing's drop over 740 um, about 0.15 mA/um, 15% of
the Metal1 limit. Read as a current per square micron of cut, as LEF defines
``DCCURRENTDENSITY`` on a cut layer, the 70% bars are 0.010 mA for a Via4
cut and 0.173 mA for a TopVia1 cut, and the currents above still pass.

Table 20 gives the worst drop and the highest current density by layer that
the project's IR check measures on release 1.3's routed block (run R11), with
the five taps a rail as the only sources and the technology LEF's resistances.
They rest on 1.25 times the power check's figures at the typical corner,
174.33 mW for the workload and 146.87 mW for MBIST, on the routed database's
own extraction. The density is the share of the DC limit, against the bar of
70%. Every wire and via meets the bar and the drop passes in both cases.

.. table:: Table 20. Drop and highest current density at 1.25 times peak, run R11

   ==========  ==================  ==================  ==================  ==================
   Quantity    Workload, VDD       Workload, VSS       MBIST, VDD          MBIST, VSS
   ==========  ==================  ==================  ==================  ==================
   Drop        10.40 mV            11.44 mV            6.59 mV             7.47 mV
   Metal1      53.5%               53.9%               32.1%               28.3%
   Via1-Via3   3.8%                3.4%                2.1%                2.0%
   Via4        8.3%                14.1%               7.0%                11.9%
   Metal5      19.0%               22.3%               12.8%               18.8%
   TopVia1     5.6%                8.5%                4.7%                7.1%
   TopMetal1   9.0%                10.5%               7.5%                8.9%
   ==========  ==================  ==================  ==================  ==================

The densest Metal1 segments are followpins of the band, which carry their
row's current to stacked vias 40 um apart. How close they come to the bar
depends on where the registers of a row are placed, so another placement of
the same grid can exceed it (Table 22).

8.5 Power budget
----------------

Release 1.2's workload peak at the typical corner is 194.23 mW (run W1, on run
R10's final database with the workload of the power check). Release 1.3 must
bring it to 170 mW or less, with the MBIST peak not above 141.89 mW. Table 21
gives the budget by class, with the figures of both releases beside it. A
register's clock pin is counted apart from the rest of the register, as its
internal power with every other pin still. The clock network is every cell
that drives a clock net.

.. table:: Table 21. Workload power by class, typical corner

   ===========================  ============  ======================================  ===========================
   Class                        Release 1.2   Budget of release 1.3                   Release 1.3 (run R11)
   ===========================  ============  ======================================  ===========================
   Macro reads                  39.62 mW      39.6 mW, five reads a clock             39.62 mW
   Macro writes                 46.01 mW      18.4 mW, two writes a clock             18.41 mW
   Macro idle clocks and pins   2.38 mW       2.4 mW                                  3.58 mW
   Clock network                24.93 mW      24.9 mW                                 32.69 mW
   Register clock pins          34.89 mW      33.8 mW, without the tail registers     33.86 mW
   Register data                24.86 mW      24.9 mW                                 24.63 mW
   Logic                        14.19 mW      14.2 mW                                 13.89 mW
   Hold and repair buffers      2.57 mW       2.6 mW                                  1.89 mW
   Repeaters                    4.78 mW       4.8 mW                                  5.78 mW
   Total                        194.23 mW     165.6 mW                                174.33 mW
   ===========================  ============  ======================================  ===========================

Release 1.2's figures and the budget rest on wires estimated from placement,
and release 1.3's on the routed database's own extraction, which reads long
nets heavier than the estimate, the clock network most (Run W2 record
compares the two bases on one database of release 1.3). Release 1.3's
workload peak misses the limit of 170 mW by 4.33 mW, and its MBIST peak,
146.87 mW, is 4.98 mW over 141.89 mW. The macro writes meet their budget,
and the clock network takes 7.8 mW more than its budget.

The line buffers of section 4.1 take the writes from five to two a clock,
the one measure of the budget that brings the estimate under the limit on
its own. The clock tree and the repair buffers are budgeted at release 1.2's
figures, so any gain there is margin. Color reconstruction takes 34.19 mW of
release 1.3's workload peak, most of it in the delay of the merged rows that
meets the white window (section 4.2).

9 Risks
=======

Table 22 lists the main risks of the implementation and their mitigations.

.. table:: Table 22. Risks

   ======================================  ===========================================================================
   Risk                                    Mitigation
   ======================================  ===========================================================================
   SRAM read path, 1.2 ns for the wire     ``A_DOUT`` is captured at the pins, and the macro clocks are fed about
                                           0.5 ns ahead of the register tree.
   Buffer data through five channels       The channels are at least 80 um high and carry no grid Metal5, and only
                                           the newest line travels from the logic.
   Cell area under 0.532 mm2               The floorplan script stops when a channel falls under 80 um, and the
                                           outline is fixed only after the trial synthesis figure is checked.
   Divider depth and band Metal5           The divider lies opposite the white channel, and the band's Metal5 share
                                           is set from the first IR and congestion maps, at 12% a rail or more.
   West band far from the taps             The estimate leaves 2.4 mV of margin. The first IR map is compared with
                                           the model, and the band's Metal5 share is raised toward 20% a rail if the
                                           logic exceeds 50 mW.
   Band followpins near the Metal1 bar     The IR check fails every routed layout with a segment over 70% of its DC
                                           limit. Stacked vias every 20 um instead of 40 um along the band's east
                                           rows, or Metal2 straps over the followpins there, give the margin.
   ======================================  ===========================================================================
