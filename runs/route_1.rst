Route 1: global and detailed routing of placement 5
===================================================

This run routes the clock-tree database of ``clock_tree.rst`` (trial 7) with
``make route`` on 8 threads (``ROUTE_CORES``), with the settings of
``flow/back_end.mk`` and the hooks ``flow/route_global_setup.tcl`` and
``flow/route_antennas.tcl``.

Global routing: capacity kept back
----------------------------------

Three trials on the database of clock-tree trial 6 (same placement and
nearly the same tree), each a bare ``global_route`` with 30 congestion
iterations on 4 threads in ``build/ctsexp/``:

.. list-table::
   :header-rows: 1

   * - adjustment, met1 / met2 / met3 / met4
     - overflow after 30 rounds
     - where
   * - 0.45 / 0.35 / 0.1 / 0.1
     - 672 (met1 191, met2 228, met3 219, met4 34)
     - 423 of the 532 gcells over have no capacity: nets routed across the
       upper delay line and history D, beside the 82 um channel between
       them (x 1,200 to 1,700 um, y 1,000 to 1,300 um)
   * - 0.3 / 0.2 / 0.05 / 0.05
     - 80 (met2 71)
     - the pin rows of the SRAMs: the gcell row just inside a macro's pin
       edge (history A to C at y 2,125 um, the upper delay line at
       1,090 um, the lower one at 448 um) and 8 in the channel
   * - 0.2 on every layer (the platform's)
     - 80 (met2 73)
     - the same places

Average use was 17% to 21% of the tracks on every layer, and met4 carried
2 to 5%: the overflow is local. The second setting is kept.

Global routing in the flow
--------------------------

In the flow, after pin access, the same setting ended 360 tracks over
(met1 45, met2 224, met3 60, met4 31) on 297 gcells, nearly all of them
on the pin rows of the top history row and the sine table (y 2,100 to
2,130 um, x 300 to 2,300 um) and of the delay lines. Each route that ends
on an SRAM pin inside such a gcell counts as over, because the macro's
obstruction leaves the gcell no capacity but the pin. The first attempt
stopped with GRT-0116 in the flow's incremental call after power recovery,
which gives no ``-allow_congestion`` of its own; ``route_global_setup.tcl``
now adds it to every call, and ``route_antennas.tcl`` stops the flow if
more than 400 tracks are over (355 here).

Antenna repair on the global routes (``repair_antennas -iterations 5
-ratio_margin 30``) found 1,268 violations, inserted 771 jumpers on 681
nets, found 649 left and inserted 3,090 diodes; then it spent over 30
minutes on one thread rerouting the touched nets (a stack sample showed
``GlobalRouter::repairAntennas`` in ``updateDirtyRoutes`` and FastRoute's
maze routing) and was stopped. The flow now only counts antennas after
global routing and repairs them once after detailed routing
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 1``).

Detailed routing
----------------

From that global route, detailed routing on 8 threads converged in 18
iterations and 22 minutes (26 minutes for the stage), to no violation:

.. code-block:: text

   iteration   0      1      2      3     4    5   6   7   8 ... 17  18
   violations  70131  38189  34093  4099  268  91  44  44  26 ...  4   0

The first iteration's 70,131 were mostly met1 shorts (40,398) and met1
spacing (11,893): global routing had put 45% of the wire on met1. The
routed design has 4.85 m of wire (met1 2.10 m, met2 1.56 m, met3 1.04 m,
met4 0.15 m) and 840,485 vias. check_antennas then found 677 nets (733
pins) over the antenna rules; this pass repairs none.

The flow's final report (``6_finish.rpt``, extracted parasitics with both
corners loaded in one session) gives setup WNS -0.63 ns and TNS -59.18 ns,
all in core_clk, 711 pins over the slew limit and 71 over their capacitance
limit. The worst path runs from the link FIFO's read-pointer synchronizer
through the full flag to the storage enables; 1.74 ns of it is one buf_4
driving a 0.38 pF wire (slew 1.62 ns at its output, 1.89 ns at the load),
a net that no repair has seen since placement, because this pass leaves
out the repair on global-route parasitics (``SKIP_INCREMENTAL_REPAIR``).
