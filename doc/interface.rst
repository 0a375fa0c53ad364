.. =============================================================================
.. interface.rst
.. Ports, registers and concurrent requests
.. =============================================================================

###############################
Meadowfoam-DMS Interface
###############################

1 Ports
=======

Table 1 lists every port of ``meadowfoam``. Inputs are sampled and outputs
launched on the rising edge of the clock given, except ``tap_tdo``, which
changes on the falling edge of ``tck``.

.. list-table:: Table 1. Ports
      :header-rows: 1

      * - Port
        - Dir
        - Width
        - Clock
        - Function
      * - ``clk``
        - in
        - 1
        - 
        - core clock, 115 MHz
      * - ``axil_aclk``
        - in
        - 1
        - 
        - register clock, ``clk`` divided by two
      * - ``tck``
        - in
        - 1
        - 
        - test clock, 20 MHz
      * - ``rst_n``
        - in
        - 1
        - async
        - core reset, active low
      * - ``axil_aresetn``
        - in
        - 1
        - async
        - register reset, active low
      * - ``trst_n``
        - in
        - 1
        - async
        - TAP reset, active low
      * - ``s_axis_tdata``
        - in
        - 48
        - ``clk``
        - two input pixels
      * - ``s_axis_tuser``
        - in
        - 1
        - ``clk``
        - start of frame, on the first beat of row 0
      * - ``s_axis_tlast``
        - in
        - 1
        - ``clk``
        - end of line, on the last beat of a line
      * - ``s_axis_tvalid``
        - in
        - 1
        - ``clk``
        - input beat valid
      * - ``s_axis_tready``
        - out
        - 1
        - ``clk``
        - input beat accepted
      * - ``m_axis_tdata``
        - out
        - 96
        - ``clk``
        - two output RGB pixels
      * - ``m_axis_tuser``
        - out
        - 1
        - ``clk``
        - start of frame
      * - ``m_axis_tlast``
        - out
        - 1
        - ``clk``
        - end of line
      * - ``m_axis_tvalid``
        - out
        - 1
        - ``clk``
        - output beat valid
      * - ``m_axis_tready``
        - in
        - 1
        - ``clk``
        - output beat accepted
      * - ``s_axil_aw*``
        - in
        - 8+1
        - ``axil_aclk``
        - write address: ``awaddr[7:0]``, ``awvalid``; ``awready`` out
      * - ``s_axil_w*``
        - in
        - 32+4+1
        - ``axil_aclk``
        - write data: ``wdata``, ``wstrb``, ``wvalid``; ``wready`` out
      * - ``s_axil_b*``
        - out
        - 2+1
        - ``axil_aclk``
        - write response: ``bresp``, ``bvalid``; ``bready`` in
      * - ``s_axil_ar*``
        - in
        - 8+1
        - ``axil_aclk``
        - read address: ``araddr[7:0]``, ``arvalid``; ``arready`` out
      * - ``s_axil_r*``
        - out
        - 32+2+1
        - ``axil_aclk``
        - read data: ``rdata``, ``rresp``, ``rvalid``; ``rready`` in
      * - ``tap_tms``
        - in
        - 1
        - ``tck``
        - test mode select
      * - ``tap_tdi``
        - in
        - 1
        - ``tck``
        - test data in
      * - ``tap_tdo``
        - out
        - 1
        - ``tck``
        - test data out, falling edge
      * - ``scan_enable``
        - in
        - 1
        - 
        - scan shift enable
      * - ``scan_mode``
        - in
        - 1
        - 
        - scan mode, bypasses reset synchronizers
      * - ``scan_in``
        - in
        - 8
        - 
        - scan chain inputs
      * - ``scan_out``
        - out
        - 8
        - 
        - scan chain outputs

In functional use ``scan_enable`` and ``scan_mode`` are held at 0.

1.1 Pixel formats
-----------------

An input beat carries two adjacent pixels of one row. Bits [23:0] hold the
left (even column) pixel and bits [47:24] the right pixel. Within a pixel,
bits [11:0] are the high-gain code and bits [23:12] the low-gain code.

An output beat carries the two pixels at the same positions. Bits [47:0] hold
the left pixel and bits [95:48] the right pixel. Within a pixel, bits [15:0]
are R, [31:16] G and [47:32] B.

1.2 Pixel input
---------------

A transfer takes place on each rising edge of ``clk`` with ``s_axis_tvalid``
and ``s_axis_tready`` both high. The input stage frames lines by the
programmed line length and frames by the programmed frame height, and only
checks ``s_axis_tlast`` and ``s_axis_tuser`` against them. Table 2 gives the
outcome of each malformed case. The flags are the error bits of ``STATUS``.

.. list-table:: Table 2. Malformed input
      :header-rows: 1

      * - Case
        - Outcome
        - Flag
      * - ``tlast`` on a beat before the line's last
        - beat taken as an ordinary beat
        - ``EOL_EARLY``
      * - no ``tlast`` on the line's last beat
        - line ends there, next beat starts a new line
        - ``EOL_LATE``
      * - ``tuser`` on a beat that does not start a frame
        - ``tuser`` ignored, beat taken at its position
        - ``SOF_EARLY``
      * - no ``tuser`` where a frame must start
        - beat accepted and dropped
        - ``SOF_MISSING`` alone, whatever the beat's ``tlast``

A frame must start after reset, after MBIST, and after the last line of a
frame. The stream therefore falls back into step at the next ``tuser`` that
arrives where a frame may start.

``s_axis_tready`` is low while ``rst_n`` holds the core in reset, while MBIST
runs, while the pipeline is stalled (section 1.3), while a flush line issues
its beats after the first, and, while ``LINE_LENGTH`` or ``FRAME_HEIGHT``
differs from the current frame's, from the clock after the frame's last beat
through the last beat of its fourth flush line. It is high otherwise. A beat
offered while ``s_axis_tready`` is low sets the ``IN_STALL`` flag of
``STATUS`` (section 2). A flush line and the hold for a new geometry lower
``s_axis_tready`` whether or not a start of frame is offered, so a beat
without ``tuser`` where a frame must start also waits, sets ``IN_STALL``, and
is dropped with ``SOF_MISSING`` when taken. The specification (section 4.3)
gives the clocks on which flush lines run. A start of frame after a reset of
``rst_n`` or an MBIST run never waits for flush lines.

1.3 Pixel output
----------------

A transfer takes place on each rising edge of ``clk`` with ``m_axis_tvalid``
and ``m_axis_tready`` both high. Every output frame has exactly the frame
height's lines of exactly the line length's beats. ``m_axis_tuser`` is high on
the first beat of each frame and ``m_axis_tlast`` on the last beat of each
line. Once ``m_axis_tvalid`` is high it stays high, with its data unchanged,
until the transfer, except through ``rst_n``.

The output stage holds up to two beats. When it holds two, the pipeline and
the input stall on the next clock. Beats are never lost or repeated by
backpressure.

2 Registers
===========

The register file is an AXI4-Lite slave on ``axil_aclk`` with an 8-bit byte
address and 32-bit data. Address bits [1:0] are ignored. Table 3 gives the
map. Bits not listed read 0 and ignore writes.

.. list-table:: Table 3. Register map
      :header-rows: 1

      * - Address
        - Name
        - Access
        - Reset
        - Fields
      * - 0x00
        - ``ID``
        - RO
        - 0x4D460101
        - [31:8] block identification, [7:0] metal revision
      * - 0x04
        - ``LINE_LENGTH``
        - RW
        - 0x00000780
        - [10:1] pixels / 2; bit 0 reads 0; 16 to 1,920 pixels
      * - 0x08
        - ``FRAME_HEIGHT``
        - RW
        - 0x00000500
        - [10:0] lines, 4 to 1,280
      * - 0x0C
        - ``BLACK_LEVEL``
        - RW
        - 0x00400040
        - [11:0] ``BLACK_HG``, [27:16] ``BLACK_LG``
      * - 0x10
        - ``GAIN_RATIO``
        - RW
        - 0x00000800
        - [12:0] low-to-high gain ratio, 5.8 fixed point
      * - 0x14
        - ``NOISE_MODEL``
        - RW
        - 0x00100BB8
        - [11:0] ``BLEND_START``, [23:16] ``BLEND_SLOPE``
      * - 0x18
        - ``SAT_LEVEL``
        - RW
        - 0x0F800F80
        - [11:0] ``SAT_HG``, [27:16] ``SAT_LG``
      * - 0x1C
        - ``KNEE``
        - RW
        - 0x00000F80
        - [15:0] knee code ``KNEE``
      * - 0x20
        - ``STATUS``
        - W1C
        - 0x00000000
        - [0] ``EOL_EARLY``, [1] ``EOL_LATE``, [2] ``SOF_EARLY``, [3] ``SOF_MISSING``, [4] ``IN_STALL``
      * - 0x24
        - ``MBIST_CONTROL``
        - WO
        - 0x00000000
        - [0] ``START``, reads 0
      * - 0x28
        - ``MBIST_STATUS``
        - RO
        - 0x00000000
        - [0] ``BUSY``, [1] ``DONE``, [2] ``PASS``, [25:16] ``FAIL``

``LINE_LENGTH`` and ``FRAME_HEIGHT`` outside their ranges give no specified
output. The low byte of ``ID`` counts the metal revisions of the layout. It is
0x00 in releases 1.0 and 1.1, and 0x01 in releases 1.2 and 1.3. Release 1.3
has release 1.2's function on a new layout, so software cannot tell the two
apart by ``ID`` or by the TAP's IDCODE (0x1D35A001). ``FAIL`` bit ``i``
belongs to macro ``i`` of Table 4.

The framing flags, ``STATUS`` bits [3:0], are set by the input stage's checks
of Table 2. ``IN_STALL`` is set from the input handshake instead, on every
``clk`` edge at which ``s_axis_tvalid`` is high and ``s_axis_tready`` is low.
Because a sensor readout cannot wait, the flag tells the ISP that pixels may
have been lost. A beat offered while ``rst_n`` is asserted, or before
``s_axis_tready`` first rises after its release, does not set it. A write of 1
to a flag's bit clears the flag on the ``clk`` edge that performs the write. A
flag set on that edge stays set, and a read transferred on it returns the flag
as it was before the edge (Table 8). Every stall is therefore reported exactly
once.

.. list-table:: Table 4. Macro index
      :header-rows: 1

      * - Index
        - Instance
        - Lines held
        - Index
        - Instance
        - Lines held
      * - 0
        - ``u_raw_linebuf/u_hg_even``
        - raw high gain, line count even
        - 5
        - ``u_merged_linebuf/u_lower_even``
        - merged, line count 0 mod 4
      * - 1
        - ``u_raw_linebuf/u_lg_even``
        - raw low gain, line count even
        - 6
        - ``u_merged_linebuf/u_upper_odd``
        - merged, line count 3 mod 4
      * - 2
        - ``u_raw_linebuf/u_hg_odd``
        - raw high gain, line count odd
        - 7
        - ``u_merged_linebuf/u_lower_odd``
        - merged, line count 1 mod 4
      * - 3
        - ``u_raw_linebuf/u_lg_odd``
        - raw low gain, line count odd
        - 8
        - ``u_white_linebuf/u_even``
        - white, line count even
      * - 4
        - ``u_merged_linebuf/u_upper_even``
        - merged, line count 2 mod 4
        - 9
        - ``u_white_linebuf/u_odd``
        - white, line count odd

Releases 1.0 to 1.2 split each buffer by beat parity instead, with the same
instance names and indices.

2.1 Transactions
----------------

Write address and write data are accepted independently, one write at a
time. Once both are held, the write is performed on the next ``axil_aclk``
edge, the same edge that raises ``s_axil_bvalid``. ``s_axil_awready`` and
``s_axil_wready`` stay low from then until the write response is transferred.
A read is accepted when no read response is waiting. On the edge that
transfers the read address, ``s_axil_rdata`` takes the register's value as it
was before that edge, and ``s_axil_rvalid`` rises. Reads and writes proceed
independently of each other.

An address outside Table 3 returns ``SLVERR`` (2'b10) with read data 0, and a
write to it changes nothing. A write to a read-only register changes nothing
and returns ``OKAY``. ``wstrb`` selects the bytes written.

3 Memory BIST
=============

A run is started by writing 1 to ``MBIST_CONTROL.START`` or by the TAP's MBIST
instruction (section 4). A ``START`` written while ``rst_n`` is asserted is
ignored. One performed on the first two ``clk`` edges after its release may be
ignored or start its run a clock late. A request from the TAP starts one run,
and a reset of ``rst_n`` alone does not start it again (Table 7). ``BUSY`` is
1 while the run lasts. From the ``axil_aclk`` edge after the one that performs
a ``START`` write, ``MBIST_STATUS`` reads ``BUSY`` until the run ends, unless
a run was already in progress. A read on the write's own edge returns the
status before it, as for every register. When the run ends, ``DONE`` is 1,
``FAIL`` holds one bit a macro and ``PASS`` is 1 when ``FAIL`` is all zero.
``DONE``, ``PASS`` and ``FAIL`` clear when the next run starts. A run on all
ten macros takes 5,120 memory accesses and completes within 5,200 ``clk``
cycles.

When a run starts, every pixel held in the pipeline is discarded, except the
beats in the output stage's buffer, which are still offered until transferred.
``s_axis_tready`` stays low until the run ends, and the input stage then waits
for a start of frame. The run does not wait for ``m_axis_tready``.

4 TAP
=====

The TAP controller follows IEEE 1149.1. Its instruction register is 4 bits
long and captures 4'b0101. Table 5 lists the instructions; every other code
selects BYPASS.

.. list-table:: Table 5. Instructions
      :header-rows: 1

      * - Code
        - Name
        - Data register
      * - 4'b0001
        - IDCODE
        - 32 bits, 0x1D35A001, selected in Test-Logic-Reset
      * - 4'b1000
        - MBIST
        - 16 bits, Table 6
      * - 4'b1111
        - BYPASS
        - 1 bit, captures 0

.. list-table:: Table 6. MBIST data register
      :header-rows: 1

      * - Bits
        - Name
        - Function
      * - [0]
        - ``START``
        - 1 shifted in requests a run at Update-DR; captures 0
      * - [1]
        - ``BUSY``
        - captured from ``MBIST_STATUS``
      * - [2]
        - ``DONE``
        - captured from ``MBIST_STATUS``
      * - [3]
        - ``PASS``
        - captured from ``MBIST_STATUS``
      * - [5:4]
        - 
        - capture 0
      * - [15:6]
        - ``FAIL``
        - captured from ``MBIST_STATUS``

Data registers shift from ``tap_tdi`` towards bit 0, and bit 0 goes out on
``tap_tdo``. On each falling edge of ``tck``, ``tap_tdo`` takes bit 0 of the
selected register while the controller is in Shift-IR or Shift-DR, and 0
otherwise. The status bits pass through synchronizers, so a capture reflects
the status of a few ``tck`` cycles earlier. A request from the TAP reaches the
sequencer through a handshake; a further request while one is pending is
ignored.

5 Resets
========

Table 7 gives what each reset does alone. While a reset is asserted, no port
behind it accepts a transfer.

.. list-table:: Table 7. Resets alone
      :header-rows: 1

      * - Reset
        - Cleared
        - Unchanged
      * - ``rst_n``
        - pipeline and pixels in it, framing, flush state, ``STATUS`` flags, MBIST sequencer with ``BUSY``, ``DONE``, ``PASS``, ``FAIL``; ``s_axis_tready`` and ``m_axis_tvalid`` fall at once
        - registers, TAP, and the ``clk`` side of the TAP's MBIST handshake (request synchronizer, acknowledge and pending flag), so a TAP request that was already served starts no second run at the release, even with ``tck`` stopped, and one that is raised or still waiting while ``rst_n`` is asserted is served once after the release
      * - ``axil_aresetn``
        - the RW registers of Table 3 to their reset values; a transaction in progress is dropped without response; ready and valid fall at once
        - pipeline and frames already started (they keep their copied settings), ``STATUS`` flags, MBIST run
      * - ``trst_n``
        - TAP controller to Test-Logic-Reset, instruction IDCODE, MBIST request with its ``clk``-side synchronizer, acknowledge and pending flag, all without a ``tck`` edge
        - pipeline, registers, an MBIST run in progress

After ``rst_n`` is released, ``s_axis_tready`` rises within four ``clk``
edges and the input stage waits for a start of frame. After
``axil_aresetn`` is released, the AXI4-Lite ready signals rise within four
``axil_aclk`` edges.

``trst_n`` clears the TAP's flip-flops directly and has no synchronizer, so
its release is timed against no ``tck`` edge. Release ``trst_n`` with ``tck``
stopped; the first ``tck`` edge after it counts, so TMS 0,1,1,0,0 reaches
Shift-IR. The ``clk`` flip-flops that ``trst_n`` also clears hold 0 at their
inputs when it is released, so ``clk`` may run then.

6 Concurrent requests
=====================

Table 8 gives the outcome wherever two requests can meet on one address or
resource.

.. list-table:: Table 8. Concurrent requests
      :header-rows: 1

      * - Case
        - Outcome
      * - write and read of one register, the write performed on the edge that transfers the read address
        - the read returns the old value; a read transferred on a later edge returns the new one
      * - register written on the edge on which a start of frame is accepted (the write's ``s_axil_bvalid`` edge)
        - that frame uses the old value; a start of frame accepted on a later ``clk`` edge uses the new one
      * - register written while a stage loads its working copy
        - no effect on that frame: stages load from the snapshot of section 5.3 of the specification, never from the registers
      * - ``STATUS`` flag cleared on the clock it is set
        - flag stays set
      * - MBIST started from the TAP and the register file at once
        - one run
      * - MBIST started while a run is in progress
        - ignored; the run goes on
      * - MBIST started while a frame streams
        - frame dropped, as in section 3; the next frame after the run is whole
      * - MBIST started while ``m_axis_tready`` is held low
        - run completes; beats in the output buffer wait for ``m_axis_tready``
      * - start of frame on the clock on which a flush line would issue its first beat
        - frame accepted, and that flush line does not start
      * - start of frame while a flush line issues its beats after the first
        - waits for the flush line's last beat
      * - new line length or frame height at a start of frame
        - waits for four flush lines of the old geometry
