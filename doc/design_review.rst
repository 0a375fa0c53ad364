.. =============================================================================
.. design_review.rst
.. Findings against the plan and what covers them
.. =============================================================================

##################################
Meadowfoam-DMS Design Review Table
##################################

1 Findings
==========

The plan was reviewed twice before design work, from the requirements and the
plan alone, by working concrete cases through it. Table 1 lists every finding
with its failing case, its severity, the fix taken into the specification and
the test or run that covers it. Tests are the runs of the top-level testbench
(``+test=NAME``), and runs are stages of the implementation flow or its
checks.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four flush lines after every frame hold ``s_axis_tready`` low for 3,840 clocks, so back-to-back 1,920 x 1,280 frames reach only 1.994 pixels a clock, and a frame arriving during a flush line collides with it.
     - serious
     - Row counters run across frames, so the next frame's first lines push out the last ones. A flush line starts only at a line-slot boundary with no line waiting, and a line arriving during it waits for its beats to end.
     - ``workload`` (2.0 pixels a clock with no blanking), ``framing`` (short vertical blanking)
   * - DR-2
     - With no blanking, the last four rows of frame N leave during rows 0 to 3 of frame N+1 and would use frame N+1's settings and line length.
     - serious
     - The frame boundary travels with the data, and each stage loads its own working copy when the first row of the frame reaches it. A change of geometry waits for four flush lines of the old geometry.
     - ``registers`` (settings and geometry changed every frame with no blanking)
   * - DR-3
     - A 1,918-pixel line (959 beats) gives the even macros 960 accesses in 959 clocks, so the input would stall every line.
     - serious
     - The last column of an odd-beat line is held in registers beside the window, not in the macros.
     - ``framing`` (1,918-pixel and 18-pixel lines with no blanking)
   * - DR-4
     - A reserved saturation code overwrites real values above the knee, and a threshold on the merged value alone misclassifies samples within the noise band.
     - serious
     - Gain merge writes a result at or above the knee code exactly when either gain saturated, clamping within the noise band, and color reconstruction compares with the knee.
     - ``content`` (saturation across the knee at several gain ratios)
   * - DR-5
     - ``rst_n`` falling just before an edge clears the input register while ``s_axis_tready`` is still high at the pin, and ``axil_aresetn`` alone clears registers that ``clk`` samples untimed.
     - serious
     - The reset synchronizer's output clears the port handshake flip-flops at once, and the rest of the domain takes the reset one clock later on its own edge.
     - ``resets`` (each reset alone in mid-traffic, an access in the first cycle after release)
   * - DR-6
     - An east trunk sized for one tap's current (3 um) drops 16 mV between taps, and the grid 24.4 mV from metal alone.
     - serious
     - TopMetal1 trunks of at least 20 um a rail, sized for drop.
     - Power grid stage of the flow, floorplan check (trunk width)
   * - DR-7
     - Channel nets cannot climb to Metal5 over the macros, and grid Metal5 in an 80 um channel leaves 87% of the tracks used.
     - serious
     - No grid Metal5 in the channels. Channel cells are fed by stacked vias from TopMetal1 straps across the column.
     - Floorplan check (no grid Metal5 in a channel), global-route congestion map
   * - DR-8
     - Delaying the merged samples by white reconstruction alone brings them four pixels ahead of the white window.
     - minor
     - The merged samples travel with the white value computed from the same merged read, so both windows meet on the same pixels.
     - Every test (bit-exact output against the reference model)
   * - DR-9
     - A two-stage reset synchronizer on the TAP swallows the first TCK edges after ``trst_n`` rises, so Shift-IR is missed.
     - minor
     - The TAP's flip-flops are reset directly by ``trst_n``.
     - ``resets`` (TMS 0,1,1,0,0 to Shift-IR and IDCODE right after release)
   * - DR-10
     - MBIST started while the ISP holds ``m_axis_tready`` low never finishes, because the macros share the stalled clock gate.
     - minor
     - The macro clock gate is enabled by the pipeline advance or by MBIST.
     - ``mbist`` (run with ``m_axis_tready`` held low)
   * - DR-11
     - The column fits by 31.6 um, and mirrored macros placed back to back give 1,288 Metal2 spacing errors.
     - minor
     - At least 1 um between back-to-back macros, and the floorplan script stops if a channel falls under 80 um. The gap is now 1.8 um for the N-well rule NW.b1 (run F1).
     - Floorplan stage and floorplan check (channel heights, gaps, N-well distances)
   * - DR-12
     - About 5,000 registers take 14.7 mW at their clock pins alone, so the logic power was underestimated.
     - minor
     - The grid is budgeted for 50 mW of logic, with band Metal5 at 15% a rail.
     - Power and IR checks of sign-off
   * - DR-13
     - A register written half way through line slot 0 gives frame N the old black level and the new gain ratio, a pair never set.
     - serious
     - Every frame setting is copied into one snapshot when the input stage accepts the start of frame, and later stages load from that snapshot.
     - ``registers`` (write landing on the edge that accepts a start of frame)
   * - DR-14
     - With TCK static at power-up, the TAP's MBIST request keeps its random value and can start MBIST in normal use.
     - serious
     - Every flip-flop of the ``tck`` domain is reset directly by ``trst_n``.
     - ``resets`` (power-up with ``tck`` static, MBIST stays idle)
   * - DR-15
     - A scan chain crossing from ``clk`` to ``tck`` flip-flops has 50 ps of hold margin, while the tester's clock paths to the three ports can differ by far more.
     - serious
     - Chains are grouped by clock domain, with a lockup latch clocked by the launching domain at every crossing.
     - ``make check-scan-offset`` and ``check-scan-offset-stated-reverse``: shift simulation at the clock port skew of the specification in both orders, on the placed and the final netlist
   * - DR-16
     - The plan defined neither the mosaic nor its phase, and a 4 x 4 tile with half white leaves red out of some 3 x 3 windows.
     - serious
     - The tile is 2 x 2 with white at row 0, column 0, so every 3 x 3 window holds every color.
     - Every test (bit-exact output against the reference model)
   * - DR-17
     - A first line one clock later than the measured period finds a flush line started and waits a whole line period.
     - serious
     - The first flush line starts two clocks after the frame's longest line period, and the accepted jitter is stated.
     - ``framing`` (first line one and two clocks late, no backpressure)

2 Power grid re-budget
======================

The re-budgeted grid of the specification's power grid section was reviewed
once before it was built, from the requirements, that section and the grid
script alone, on the script's output for run G5's netlist. The review found
no short or open between the rails, and no break of the Metal5, TopMetal1,
TopVia1 or Via4 width, spacing and enclosure rules among the grid's shapes.
Table 2 lists its findings and what covers each.

.. list-table:: Table 2. Findings on the grid
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PG-1
     - The budget model alone gives 24.3 mV for the workload, over 24 mV, and it leaves out the trunk's own north-south drop (up to 4.5 mV), logic crowded into the west half of the band (about 4 mV more) and the via stacks.
     - serious
     - The model is stated as an upper bound. The drop is measured by the IR check at placement and after routing, on the technology LEF's resistances.
     - IR check on run G7's clock-tree and final databases
   * - PG-2
     - The specification's peak load section gave 138 mW while the budget used 206.6 mW.
     - minor
     - The measured peaks of run G5 replace the estimate in the peak load section.
     - Specification, power grid section
   * - PG-3
     - The stacked vias to the channel rails leave pads on Metal2 to Metal5 every 40 um along each rail, which takes part of the channel's tracks, while the text said the channels get no grid Metal5.
     - minor
     - The text now says the channels get no grid straps, and names the pads. The global route reads them as blockages.
     - Global route of run G7
   * - PG-4
     - TopMetal1 covers 21% of the die, under the kit's global minimum of 25% (TM1.c), and grid Metal5 takes 52.4% against a global maximum of 60% (Mn.k) before the signal wiring.
     - minor
     - The chip's fill must bring TopMetal1 up. Metal5 is measured on the routed layout.
     - Integration notes, run G7's final database
   * - PG-5
     - The current limits of the cut layers are a current per square micron of cut in LEF, not a current per via.
     - minor
     - Both readings are given. The largest cut currents (0.02 mA a TopVia1 cut, 0.001 mA a Via4 cut in the rail stacks) pass either way.
     - IR check current density table
   * - PG-6
     - VDD and VSS taps stand at the same heights, 4 um apart, so a chip strap of one rail on TopMetal2 running east-west cannot pass over both.
     - minor
     - The taps are fixed by the plan. The integration notes say that VSS, the outer trunk, is reached from the east and VDD from the west.
     - Integration notes
   * - PG-7
     - A connection in both the band and the column grid placed every band TopVia1 array twice (155,990 cuts).
     - minor
     - Only the column grid connects Metal5 to TopMetal1, which serves the band straps too.
     - Grid script output, TopVia1 arrays counted once
   * - PG-8
     - A widened column strap reached 0.40 um past a macro edge into a channel, safe only because the row there stopped short of the column.
     - minor
     - Column straps are clipped to the macro body.
     - Grid script
   * - PG-9
     - Straps over the 1 um gaps between back-to-back macros are dropped.
     - minor
     - Left as is, under 1% of the crossing metal.
     - None
   * - PG-10
     - One VDD strap over a merged macro has no Via4 to its pins (PDN-0110).
     - minor
     - Left as is. Every macro keeps over 46,000 Via4 cuts a rail.
     - None
   * - PG-11
     - The printed Metal5 shares were constants and could not fail.
     - minor
     - The grid script measures each rail's share over the macro bodies and the band.
     - Grid script log


3 Findings on the releases
==========================

Each release was reviewed from its records, README and pending list, and the
plan of release 1.3 was reviewed before its RTL was written. Table 3 lists
the findings that release 1.3 takes up, with the test or run that closes
each. A finding whose cover names no release run is still open.

.. list-table:: Table 3. Findings taken up by release 1.3
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-7
     - After routing, delay cells on the clock pins of 65 capture registers hold setup, and skew rises to 0.781 ns.
     - serious
     - Each clock gate is placed at its registers with a leaf of its own, and the tree holds setup with no delay cell added after routing.
     - Trials A1 and A2 (2.446 and 2.417 ns insertion, 0.384 and 0.347 ns skew at global route); run R11's routed layout: 2.473 ns insertion, 0.370 ns skew, no delay cell added on a clock pin after routing
   * - RV-8
     - The repair rounds read ``shift``'s worst path 0.10 ns kinder than the sign-off command.
     - serious
     - Every repair round times each mode at each corner from that mode's own constraints.
     - ``make view-timing`` on run R10's final database gives the sign-off command's worst slack in all six scenes within 0.1 ps; on run R11 the final stage's worst setup in ``func`` (+0.3486 ns) equals the sign-off command's (+0.34862 ns)
   * - RV-11
     - The repair rounds' fast parasitics carry 0.786 of nominal capacitance instead of 0.88.
     - serious
     - The second scaling takes 0.88 of nominal.
     - ``make adjust-rc-report`` (1.1200 and 0.8800 of nominal on all 62,956 nets of release 1.1's final database)
   * - RV-12
     - Sign-off timing does not see the block's own fill, and grounded fill takes hold to +0.047 ns.
     - serious
     - The fill is drawn in the chain before the final timing, and its timing is measured beside the sign-off command's.
     - ``make metal-fill-timing`` on trial D5 (fast-corner hold within 1 ps of the unfilled figure in every mode, on release 1.2's layout); open until the release run
   * - RV-13
     - With ``tck`` half a period late, chain 0 shifts one bit short, and the path from ``scan_enable`` to the TAP's falling-edge flip-flop is not timed.
     - serious
     - Two latches on the head flip-flop's clock hold ``scan_in[0]`` and ``scan_enable``, and ``shift`` times ``scan_enable``.
     - ``make check-scan-offset-reverse`` and ``check-scan-head-enable`` on the placed layout (trials H2 and H3), and on run R11's final database with ``check-scan-offset-reverse``, ``check-scan-head-enable`` and ``check-scan-head-fault``
   * - RV-14
     - Activ density is 32.84% against the kit's minimum of 35%.
     - minor
     - The block's fill adds Activ.
     - Trials D1 to D5 on release 1.2's layout (Activ 36.00%, no density rule reported); open until the release run's filled GDS
   * - RV-15
     - Six post-route repair stages each mend what the one before left.
     - minor
     - Timing and design rules close before detailed routing, and one ECO stage and one design-rule pass follow it.
     - Trial A2 (setup +0.315 ns and hold +0.050 ns in every mode before detailed routing); run R11, with one ECO stage and one design-rule pass, passes the sign-off command
   * - RV-16
     - The metal revision changed the RTL and the sign-off configuration of the frozen design.
     - minor
     - An ECO asked for later keeps the frozen design's RTL and scripts and carries its change as a patch with its own configuration.
     - None in release 1.3, which is no ECO
   * - PR-1
     - A slot count that restarts with each frame writes rows 1,276 and 1,277 of a 1,278-row frame into the wrong slots.
     - serious
     - A line count of its own, advanced on every line and flush line and cleared only by reset and MBIST, travels with each beat.
     - ``make check-linebuf`` runs ``heights`` and ``flush``, which fail on the copy that takes the slot from the row counter (``make check-linebuf-fault``)
   * - PR-2
     - The half word of a 959-beat line is never written, and with one address a buffer it collides with the next line's first word.
     - serious
     - Each macro has its own address, and the half word is written on the first clock its slot is free.
     - ``make check-linebuf`` runs ``odd_lines`` and ``odd_gaps``, which fail on the copy with one shared address (``make check-linebuf-fault``)


4 Findings on the hand-off
==========================

Release 1.2's hand-off was reviewed against the requirements and the
documents after its sign-off. Table 4 lists the findings that release 1.3
takes up, with the test or run that covers each.

.. list-table:: Table 4. Findings on the hand-off
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-17
     - A TAP MBIST request that was served, with ``tck`` stopped within three edges of Run-Test/Idle, starts another run at every release of ``rst_n``.
     - serious
     - The request synchronizer, the acknowledge and a pending flag on ``clk`` are reset by ``trst_n`` alone. The acknowledge follows the request, and the flag carries a rising request to the next clock out of core reset.
     - ``make check-tap-reset`` (eight cases); ``check-tap-reset-fault`` fails on the handshake reset by ``rst_n``, and ``check-tap-reset-held-fault`` on an acknowledge held through the reset, which loses a second request
   * - RV-18
     - Tree buffer nets whose flat names hold a slash are read without parasitics, in the hand-off views and in the repair after routing.
     - serious
     - Every SPEF of the project declares the divider ``|`` and escapes each slash in a name, and every session that reads one stops on a reader warning or a loaded driver without parasitics.
     - ``make views`` and ``views-fault``, ``clock-pair-skew-fault``, ``metal-fill-spef-fault``; the repair chain's reader in the release run
   * - RV-19
     - The power behind the drop, current-density and tap-current checks rests on wire estimated from placement, which reads the clock network about 6 mW light.
     - serious
     - The power checks read a nominal extraction of the routed database.
     - ``make peak-power``, ``ir-check``, ``tap-currents`` and ``power-split`` with their ``-spef-fault`` variants (Run W2 record); on run R11 the densest Metal1 followpin carries 53.9% of its DC limit, and a placement that takes one over the 70% bar is a risk of the specification, section 9
   * - RV-20
     - The exception on the ``trst_n`` release names a synchronizer that does not exist.
     - minor
     - The reason states the condition that the chip must meet, ``trst_n`` released with ``tck`` stopped, in the constraints, the sign-off configuration and the integration notes.
     - Reading of the reset exception in the crossing constraints, the sign-off configuration and the integration notes, section 3
