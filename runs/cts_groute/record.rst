.. =============================================================================
.. record.rst
.. Run G1, clock trees and global route
.. =============================================================================

########################################
Run G1: Clock Trees and Global Route
########################################

1 Result
========

Run G1 took run P2's placed database through the clock tree stage
(``flow/scripts/cts.tcl``) and global routing
(``flow/scripts/global_route.tcl``), with 8 threads, in a scratch copy of the
build folder. The stages were not yet run through ``make cts`` and
``make groute``. Global routing does not converge: it ended with 31,906
overflows and setup at -6.67 ns, so detailed routing was not started.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1954309        808378           41.36%            35 / 31 / 31906
   [INFO GRT-0018] Total wirelength: 7495502 um

Table 1 gives the clock trees after repair, with parasitics estimated from
placement. The macro clock pins lead the ``clk`` register mean by 0.38 to
0.49 ns, as section 4.1 of the specification asks.

.. list-table:: Table 1. Clock trees, mean insertion and skew (ns)
   :header-rows: 1

   * - Clock
     - Slow
     - Fast
   * - ``clk``
     - 3.516 / 1.043
     - 1.803 / 1.042
   * - ``axil_aclk``
     - 3.437 / 0.030
     - 1.562 / 0.033
   * - ``tck``
     - 0.451 / 0.039
     - 0.201 / 0.041

.. list-table:: Table 2. Timing through the stages, WNS / TNS (ns)
   :header-rows: 1

   * - Point
     - Slow setup
     - Slow hold
     - Fast hold
   * - clock tree, before repair
     - -2.261 / -562.5
     - -0.450 / -12.8
     - -0.369 / -22.8
   * - clock tree, after repair
     - -0.427 / -6.19
     - +0.027
     - +0.017
   * - global route parasitics
     - -6.673 / -1662
     - -2.092 / -68.4
     - -2.345 / -277.9

2 Cause
=======

``congestion.png`` beside this record maps the routing demand from the route
guides. The mouths of the raw and merged channels and a band along the west
side of the macro column are red, and so are the gain merge and white
reconstruction regions. Table 3 gives the tracks used at the channel mouths;
the counts include pin and via guides and are upper bounds.

.. list-table:: Table 3. Channel mouths, share of usable tracks
   :header-rows: 1

   * - Channel
     - Metal3
     - Metal5
   * - Raw even
     - 262%
     - 104%
   * - Raw odd
     - 293%
     - 109%
   * - Merged even
     - 189%
     - 72%
   * - Merged odd
     - 147%
     - 66%
   * - White
     - 81%
     - 47%

The unit regions are exclusive fences sized near their cells' area, so the
gain merge and white reconstruction cells sit at high local density, while
the band between the raw and merged channels is almost empty (run P2's
picture). Every read and write of the raw and merged buffers then crosses the
narrow strip between those fences and the column. The worst setup path after
global routing is the raw buffer read into the gain merge window
(``u_gain_merge/u_window/out_win[59]``).

3 Next run
==========

The regions are to be widened over the empty band, with lower density at
the channel mouths and soft blockages at the channels' west ends, and the
router given its full 50 iterations. The ``clk`` skew of 1.04 ns comes from
the line-buffer branches, whose registers sit in two channels each, and a
tree built for each channel is the next step there. Setup recovery after the
clock tree's final legalization and repair on global-route parasitics are
still to be added.

4 Unchecked
===========

Not checked: port-register skew for sign-off, recovery and removal (worst
recovery -3.03 ns from ``scan_mode`` through the core reset synchronizer,
worst removal -2.15 ns on the merged capture flip-flops, which the flow's SDC
leaves to repair), slew (10.7 ns on a BIST address net).
