.. =============================================================================
.. record.rst
.. Runs P1 and P2, trial netlist placed
.. =============================================================================

######################################
Runs P1 and P2: Trial Netlist Placed
######################################

1 Result
========

Runs P1 and P2 take the synthesized netlist of run S2 through the floorplan,
macro column, pins, unit regions, scan flip-flops, power grid, global and
detailed placement (``make place``, 8 threads). Timing is at the slow
corner with ideal clocks, 0.26 ns uncertainty, 5% derates and parasitics
estimated from placement.

.. code-block:: text

   Floorplan derivation
     cells, scan registers included       936887 um2
     macros                              1501024 um2
     core height, whole rows             2540.16 um
     core width, whole sites             1811.04 um
   Macro column
     channel, five                       124.550 um
   Design area 2510037 um^2 55% utilization.
   tns max -0.24
   wns max -0.14
   worst slack min -0.48

The worst setup path runs from the gain merge's copy of ``BLEND_SLOPE``
through a fanout tree (1.26 ns on one ``sg13g2_buf_1``) into the blend
factor's product. It misses by 0.14 ns, within the 0.43 ns allowed before
the clock tree. Hold is not repaired before the clock tree.

.. code-block:: text

   Startpoint: u_gain_merge/blend_slope_1[1]$_DFFE_PN0P_
   Endpoint: u_gain_merge/factor_2[1]$_DFF_PN0_
      1.26    1.59 ^ fanout6423/X (sg13g2_buf_1)
      0.83    2.42 v u_gain_merge/_11344_/Y (sg13g2_inv_1)
      ...
     -0.50    7.93   library setup time
             -0.14   slack (VIOLATED)

2 Cause and fix
===============

Run P1 placed with the same slack, but the floorplan check failed on it:

.. code-block:: text

   FAIL: supply pin u_white_recon/u_window/fanout3571/VDD is not on a supply net
   FAIL: 16823 more supply pins off the supply nets

The power grid stage connects the supplies of the cells it sees, and the
buffers and tie cells that placement and repair add later were left off the
supply nets. Both placement stages now run ``global_connect`` before they
write their database, and run P2 passes the check with the same timing. Run
P3 repeated the flow on a clean checkout with the CI steps at 8 threads and
gave the same figures to the last digit.

.. list-table:: Table 1. Before and after
   :header-rows: 1

   * - Run
     - Supply pins off the nets
     - WNS (ns)
     - TNS (ns)
     - Floorplan check
   * - P1
     - 16,828
     - -0.14
     - -0.24
     - fail
   * - P2
     - 0
     - -0.14
     - -0.24
     - pass

3 Picture and what it shows
===========================

``placement.png`` beside this record is drawn by ``scripts/placement_image.py``
from P2's placed DEF. The unit regions are filled unevenly: gain merge, white
and color reconstruction are packed, while the band between the raw and
merged channels holds few cells. The regions are to be rebalanced from the
first global-route congestion map.

4 Unchecked
===========

Not run on this database: global routing and its congestion, the clock
trees, hold repair, IR drop and current density, antennas, and timing in the
``shift`` and ``bist`` modes. Each scan chain has at most one link from
``clk`` to ``tck`` flip-flops without a lockup latch, which the flow does not
repair for hold.
