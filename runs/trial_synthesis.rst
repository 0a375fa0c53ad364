.. =============================================================================
.. trial_synthesis.rst
.. Runs S1 and S2, trial synthesis and sizing
.. =============================================================================

#####################################
Runs S1 and S2: Trial Synthesis
#####################################

1 Edge directions
=================

Run S1 synthesized the three window stages alone with the flow's mapping at
the slow corner, for each number of edge directions in white
reconstruction. Table 1 gives the cells of each unit, its window included.

.. list-table:: Table 1. Window stages by edge directions (run S1)
   :header-rows: 1

   * - Unit
     - Directions
     - Cells
     - Worst path (ns)
   * - gain merge
     - any
     - 10,099
     - 5.37
   * - white reconstruction
     - 2
     - 8,960
     - 5.44
   * - white reconstruction
     - 4
     - 12,679
     - 5.40
   * - white reconstruction
     - 6
     - 15,369
     - 5.61
   * - white reconstruction
     - 8
     - 18,060
     - 5.51
   * - color reconstruction
     - any
     - 27,566
     - 5.78

The three stages alone exceed the planned 32,000 cells of the whole block at
every setting, mostly through the five ratio dividers (12,200 cells) and the
windows. ``WHITE_DIRECTIONS`` is therefore 2, the value nearest the plan.

2 Whole block
=============

Run S2 is the flow's synthesis (``make synth``) of the whole block with two
directions and the windows' beat registers behind their own clock gates.
Table 2 gives the cells by unit, buffers inserted by ABC included; the flow
removes 3,552 of them at the floorplan, which leaves 50,165 cells and the
ten macros.

.. list-table:: Table 2. Cells by unit (run S2)
   :header-rows: 1

   * - Unit
     - Cells
   * - ``color_recon``
     - 25,143
   * - ``gain_merge``
     - 9,406
   * - ``white_recon``
     - 7,536
   * - ``merged_linebuf``
     - 2,688
   * - ``raw_linebuf``
     - 2,539
   * - ``stream_in``
     - 1,955
   * - ``white_linebuf``
     - 1,750
   * - ``stream_out``
     - 1,077
   * - ``axil_regs``
     - 957
   * - ``jtag_tap``
     - 378
   * - ``mbist_ctrl``
     - 267
   * - synchronizers and top
     - 31
   * - Total
     - 53,727

The block holds 8,814 registers against about 5,000 in the plan. Cell area
is 0.848 mm2 after synthesis and 0.937 mm2 with every register at the size of
its scan twin, against the planned 0.58 mm2. The locked ceiling of 64,000
cells holds.

3 Outline
=========

With 1.501 mm2 of macros, 53% starting utilization gives a core of
4.60 mm2. Taken to whole rows and sites at 1.4:1, the core is
1,811.04 x 2,540.16 um and the die 1,831.20 x 2,570.40 um
(``make floorplan``, run P2). The larger core leaves channels of 124.55 um
between facing macros, against the 80 um floor.
