.. =============================================================================
.. record.rst
.. Trials M1 to M3, the metal change of release 1.2
.. =============================================================================

##################################################
Trials M1 to M3: Metal Change on Release 1.1's Base
##################################################

1 Base and method
=================

The three trials ran the stage ``7_1_metal`` (``flow/scripts/eco_metal.tcl``)
on run R8's ``6_final.odb``, a rebuild of release 1.1 whose SHA-256 prefix
(``0476948e174a200d``) equals run R7's. Each trial took the stage's output
through ``final.tcl`` and the hand-off views, and timed it with
``make metal-timing``: every mode and corner in a session of its own, from
the mode's own constraint files and the views' parasitics of that corner.

The change needs two flip-flops, not the one the plan foresaw. The write
registers of the register file hold for one ``axil_aclk`` period, two
``clk`` edges. A clear on both edges would either clear the flag before a
read on the write's own edge takes it, which breaks the concurrent-read rule
of the interface description (Table 8), or lose a stall on the first edge.
The second flip-flop copies the clear one ``clk`` later, so that the clear
acts on the write's edge alone. No existing ``clk`` net carries that phase.

The existing nets were found by simulating release 1.1's netlist on 4,096
random patterns against the register file's RTL: the decoded STATUS write
(``u_axil_regs/_0374_``, ``_0383_``), the read address decodes of STATUS and
ID (``_0701_``, ``_0515_``), the read accept and its inverse, and the
``tvalid`` and ``tready`` nets at the input port. The stage checks each
anchor's driver and load count before it changes anything.

2 Trials
========

Table 1 gives the trials. Setup is at the slow corner and hold at the fast
corner, from ``make metal-timing`` on the trial's database.

.. table:: Table 1. Trials of the metal change

   =====  ====================================================  =========================  ==============  ===========  ============
   Trial  Change                                                Antenna (check_antennas)   func setup      func hold    Stage time
   =====  ====================================================  =========================  ==============  ===========  ============
   M1     repeaters every 390 um, stall term in cluster input_0  3 nets over, kept         not timed       not timed    667 s
   M2     repeaters every 196 um                                 0                         +0.199 ns       +0.0496 ns   187 s
   M3     stall term in cluster white_10                        0                         +0.231 ns       +0.0496 ns   about 190 s
   =====  ====================================================  =========================  ==============  ===========  ============

In trial M1 three buffer inputs sat on Metal3 and Metal4 pieces of about
390 um with cumulative antenna ratios of 292 to 323 against 200.
``repair_antennas -jumper_only`` found them in three rounds and the
detailed router did not clear them, so trial M2 stops both repeater chains
at every cluster of the west column.

In trial M2 the path from ``s_axis_tvalid`` to ``u_stream_in/input_data[31]``
fell from +0.432 ns to +0.199 ns. The input buffer ``input1495``, a
``sg13g2_buf_1``, drove 46 fF instead of 11 fF and took 0.307 ns instead of
0.150 ns:

.. code-block:: text

        2    0.046    0.294    0.307    7.334 ^ input1495/X (sg13g2_buf_1)

Trial M3 takes the stall term in the cluster nearest that buffer, and the
worst ``func`` path is again release 1.1's (+0.231 ns, into
``u_white_recon/gradient_1[15]``).

3 Trial M3
==========

Trial M3 wires 36 spare cells in 13 clusters (integration notes,
section 12). Global routing added 9,424 um of wire on 69 changed nets with
no overflow, and the detailed router ended with no violation after four
iterations (123, 11, 9, 0). The DEF of the trial against release 1.1's
lists 36 new nets and 37 rerouted ones. 34 of these have new or fewer pins.
The other three (``clknet_leaf_35_u_stream_in/gclk``,
``u_stream_out/net2543``, ``u_white_recon/net5193``) lost a few micrometres
of Metal2 and Metal3 beside a used cluster, which the router moved to clear
its own spacing. Marking every unchanged net do-not-touch for the router
did not keep them.

Table 2 gives the worst paths of trial M3 beside release 1.1's sign-off
figures.

.. table:: Table 2. Worst paths of trial M3

   ======  ===============  =================  ===================  ==============================
   Mode    Setup, slow      Hold, fast         Release 1.1          Worst path through the change
   ======  ===============  =================  ===================  ==============================
   func    +0.2311 ns       +0.0496 ns         +0.231 / +0.050 ns   hold +0.0879 ns, fast
   shift   +0.3359 ns       +0.0496 ns         +0.336 / +0.050 ns   hold +0.0879 ns, fast
   bist    +0.3388 ns       +0.0527 ns         +0.339 / +0.053 ns   hold +0.0774 ns, fast
   ======  ===============  =================  ===================  ==============================

On trial M3, the sign-off command's ``frozen`` check passed with no item
left out (``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline``
and the grid's layers TopVia1 to TopMetal2: 0 changes; cells added,
removed, resized and moved 0; 73 nets rerouted), and so did ``equiv``,
``rtl``, ``structure``, ``crossings`` and ``size``. ``slack`` (63 of 63)
and ``corners`` (15 of 15) passed as well. The register tests passed on its
netlist (``make check-registers``), and the mask comparison listed Metal1 to
Metal5 and Via1 to Via4 only, with every one of the 231,390 placed cells in
its place. Its ``7_1_metal.odb`` has the SHA-256 prefix
``343b5e2a79b5068e``.

.. figure:: change.png
   :width: 60%

   Metal and vias of trial M3 that differ from release 1.1, widened by
   3 um (``scripts/change_image.py``). The SRAM pairs are shaded.

4 Own checks on trial M3
========================

Table 3 gives the own checks that were run on trial M3's final database
and views, beside release 1.1's figures (run R7).

.. table:: Table 3. Own checks on trial M3

   ====================================================  =========================  =========================
   Check                                                 Trial M3                   Release 1.1, run R7
   ====================================================  =========================  =========================
   Peak power, workload (``make peak-power``)            194.23 mW                  194.22 mW
   Drop at 1.25 times peak, workload, VDD / VSS          10.40 / 11.43 mV           10.40 / 11.43 mV
   Drop at 1.25 times peak, MBIST, VDD / VSS             6.09 / 6.82 mV             6.09 / 6.81 mV
   ``clk`` insertion and skew, slow corner               3.445 / 0.781 ns           3.445 / 0.781 ns
   Clock pair window, fast corner, lag / lead            0.352 / 0.353 ns           0.350 / 0.353 ns
   Clock pair window, slow corner, lag / lead            0.640 / 1.081 ns           0.649 / 1.081 ns
   Largest tap current, VDD                              63.24 mA                   63.24 mA
   Register tests on the netlist                         pass (2 runs)              not run
   ====================================================  =========================  =========================

The slow corner's lag fell by 9 ps on the path from the register file's
settings to ``u_stream_in/input_data[31]``, whose ``tvalid`` input now
carries the stall term's wire. Every figure stays within its limit.

5 Repeat
========

Run R9, the release run of release 1.2 at commit ``a746c0d``, rebuilt
release 1.1's base from a clean clone, matched run R7's four prefixes in
``scripts/base_check``, and wrote a ``7_1_metal.odb`` whose SHA-256 begins
``343b5e2a79b5068e``, the same as trial M3's from run R8's base. The two
commits differ only in comments of ``eco_metal.tcl``.

6 Not done
==========

DRC, LVS and the sign-off command's power and drop checks were not run on
the trials. They belong to run R9.
