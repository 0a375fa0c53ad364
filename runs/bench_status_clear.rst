.. =============================================================================
.. bench_status_clear.rst
.. Run B1, status flag lost on its clear
.. =============================================================================

############################################
Run B1: Status Flag Lost on the Clear's Edge
############################################

1 Result
========

The first run of the seven testbench runs against the complete RTL passed six
and failed ``+test=registers`` in its status-clear sweep. The sweep places
the cause of ``SOF_EARLY`` at a moving distance from a write of 1 to
``STATUS`` and reads the register on the write's own edge.

.. code-block:: text

   ERROR status clear: flag caused 0 clocks from its clear: 0 before, 0 after
   BENCH FAIL (1 errors)

2 Cause and fix
===============

The register file raised a clear pulse for one ``axil_aclk`` cycle after the
edge that performs the write, and the input stage cleared on the first
``clk`` edge of that pulse. A flag set on the write's own edge was therefore
cleared one ``clk`` later, although the interface document says it stays
set. A first fix, clearing during the write's own cycle, cleared on the
``clk`` edge before the write's edge, so a read on that edge no longer
returned the old value (seven further errors, offsets -8 to -2). The final
fix keeps the pulse after the write's edge and spares every flag that was
set on the clock before it.

.. list-table:: Table 1. Before and after
   :header-rows: 1

   * - Version
     - ``registers`` run
     - Failing offsets
   * - pulse after the write, first clock clears
     - fail
     - 0
   * - clear during the write's cycle
     - fail
     - -8 to -2
   * - pulse after the write, flags of the write's edge spared
     - pass
     - none

3 Unchecked
===========

The sweep covers ``SOF_EARLY`` only. The other three flags share its logic.
