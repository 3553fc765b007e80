Back end 1: first pass from the clock tree to GDS
==================================================

This pass takes the placed database of placement 3 (setup WNS -3.226 ns on
core_clk at the slow corner) through the clock tree, routing and finishing
to find every class of violation early. It runs the flow's stages from
``4_1_cts`` on in ``build/backend``, with the settings in
``flow/back_end.mk`` and the hooks ``flow/cts_*.tcl`` and ``flow/route_*.tcl``,
on 8 threads.

Clock tree
----------

The stock tree builder (clkbuf_16 throughout, H-trees, macro trees
balanced against the register trees) gave these sink latencies at the slow
corner, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - earliest (ns)
     - latest (ns)
     - skew (ns)
   * - core_clk
     - 6,927
     - 4.643
     - 5.780
     - 1.137
   * - axi_clk
     - 107
     - 1.303
     - 1.369
     - 0.066
   * - adc_clk
     - 4,163
     - 4.771
     - 5.610
     - 0.839
   * - link_clk
     - 88
     - 2.907
     - 2.962
     - 0.055

Every path starts with 2 ns outside the tree. The clock ports are on the
north edge, about 1.7 mm from the tree roots in the middle of the die, and
the port's driver (buf_4 in the SDC) charges that wire itself:

.. code-block:: text

     2    0.395    1.680    1.295    1.295 ^ adc_clk (in)
     1    0.012    0.096    0.754    2.049 ^ clkbuf_regs_1_adc_clk/X (sky130_fd_sc_hd__clkbuf_16)

The tree builder skips a clock whose net already has a buffer (CTS-0105),
so ``flow/cts_balance.tcl`` puts a clkbuf_16 beside each clock port after
the tree. It then delays axi_clk, whose tree of 107 registers is shallow, to
within 0.2 ns of the core_clk mean: four cells (clkdlybuf4s50_2 while the
gap is over 1.2 ns, then clkbuf_2). The root buffers took 0.86 ns off
core_clk and adc_clk. Together the two cut the worst hold slack before
repair from -2.805 ns to -0.355 ns: axi_clk had reached its registers about
3.7 ns before core_clk reached its own, and paths from core_clk registers
to axi_clk registers see that as hold.

Two other settings were tried and not kept: ``-distance_between_buffers
100`` made every tree about 2.5 ns deeper, ``-no_insertion_delay`` made
the latest core_clk sink 1.3 ns later, and clusters of 30 sinks within
150 um took 0.37 ns off adc_clk's latest sink and nothing off core_clk's.
A designed trunk for adc_clk was not built in this pass.

Timing repair after the tree
----------------------------

``flow/cts_repair.tcl`` reads ``constraints/func.sdc`` again with
``clock_tree_built`` set, so the port budgets count from the registers' mean
arrival, and repairs setup (10% of the failing endpoints for total slack)
and hold (margin 0.03 ns) at the slow and fast corners together, in
33 seconds:

.. list-table::
   :header-rows: 1

   * - figure, placement parasitics
     - before repair
     - after repair
   * - setup WNS (ns)
     - -3.447
     - -0.113
   * - setup TNS (ns)
     - -364.3
     - -0.176
   * - hold WNS (ns)
     - -0.355
     - 0.031
   * - buffers added
     -
     - 27 setup, 203 hold

The flow's own report of the stage (``4_cts_final.rpt`` and the stage's
metrics) is taken before the hook and shows neither the root buffers nor
the repair.

Global routing
--------------

The first global route, with the capacity of met1 to met4 cut by 0.45,
0.35, 0.1 and 0.1, did not converge and was stopped after 20 of its 30
congestion iterations:

.. list-table::
   :header-rows: 1

   * - iteration
     - congested gcells
     - overflow
     - of it over an SRAM
   * - 5
     - 12,661
     - 36,549
     - 33,241
   * - 10
     - 10,104
     - 13,530
     - 9,998
   * - 20
     - 10,010
     - 13,052
     - 10,840

Most of the overflow lay inside the outlines of the two delay lines and of
history D, on gcells with no capacity at all. These three SRAMs and the
lower history row stand in one column (x 1,115 to 1,800 um) from the south
edge to the north history row, and every signal between the west and the
east half of the die must pass it through the band between the delay lines
(134 um), the gaps under and over history D (101 um each) or the edge
strips. Global routing found no room there and routed across the macros.

With no capacity cut (a second attempt, in parallel with one at 0.3, 0.2,
0 and 0) about 1,000 tracks were still over after 20 iterations, and the
router then began to take the non-default rules off the clock nets one at a
time, one round of congestion iterations each. Taking the rules off all
clock nets before routing (``flow/route_global_setup.tcl``) left 95 tracks
over after 15 iterations and 101 after 30:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1384524        373585           26.98%             1 /  0 /  4
   met2           1323581        247079           18.67%             0 /  3 / 54
   met3            941944        138512           14.70%             2 /  0 / 36
   met4            659378         21854            3.31%             0 /  1 /  7
   Total          4309427        781030           18.12%             3 /  4 / 101

What is left sits in the gcells just above the top edges of the delay lines
and of history D, where their pins leave upward, and at the west mouth of
the band between the delay lines. The stage routes on with
``-allow_congestion``; the flow's incremental calls set that flag afresh
and stopped the stage (GRT-0116) until ``flow/route_global_setup.tcl``
added it to every call.

Antenna repair on the global routes (``-ratio_margin 30``, five rounds)
inserted 6,611 diodes and 116 jumpers and left 25 nets (34 pins) over the
rule. Repair on global-route parasitics was left out of this pass, so the
stage's figures are those of the tree's repair on longer wires: setup WNS
-1.825 ns, TNS -295.2 ns, hold WNS -0.144 ns, and 4,230 slew and 60
capacitance violations.

Detailed routing
----------------

Detailed routing on met1 to met4 was first started with 8 iterations. Its
first iteration took 10 minutes and ended with 108,300 violations, so it was
stopped and run again with 2 iterations, enough for a first GDS. Antenna
repair after detailed routing, which routes the design again each round, was
left out.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 108300.
   [INFO DRT-0199]   Number of violations = 75909.
   [INFO DRT-0199]   Number of violations = 70841.

Of the 20,248 markers in ``5_route_drc.rpt``, 9,055 are met1 shorts and
8,642 met1 spacing; the rest are met2 (1,679), met3 (599), mcon cut spacing
(233), met4 (25) and a few via and minimum-hole markers. They spread over
the west and middle of the die (x 0 to 2,400 um), 7,246 of them in the
column of the delay lines and history D. After routing, check_antennas
finds 202 nets (229 pins) over the rule.

Finishing
---------

Filler cells (480,064) were placed after routing. Metal density fill was
not run. ``6_final.odb``, ``6_final.spef`` (the flow's nominal extraction)
and ``6_final.gds`` were written.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
     - overflow or DRC
     - area (um2), utilization
   * - clock tree and repair
     - 5 min
     - -0.113 / -0.176 (placement parasitics)
     - 0.031
     -
     - 3,335,080, 48.6%
   * - global routing and antennas
     - 12 min
     - -1.825 / -295.2 (global-route parasitics)
     - -0.144 / -1.98
     - 101 tracks
     - 3,338,320, 48.7%
   * - detailed routing, 3 iterations
     - 31 min
     -
     -
     - 70,841
     -
   * - fill and final report
     - 6 min
     - -1.246 / -24.47 (extracted)
     - -0.366 / -9.08
     - 70,841
     - 3,354,860, 48.9%

The final report also lists 4,904 slew, 65 capacitance and 17 fanout
violations; no repair_design ran after placement. The time of the stopped
runs is not in the table: the first global route (10 minutes), the two
parallel trials (8 minutes), the one that looped over the clock rules
(16 minutes) and the first detailed route (13 minutes).

Clock trees on the routed layout
--------------------------------

``scripts/check_clocks.tcl`` reads ``6_final.odb`` and ``6_final.spef`` in
one session for each mode and corner, with the mode's SDC read against the
built tree, and judges skew and insertion over every register and SRAM
clock pin of each clock, and over core_clk and axi_clk together. It fails:

.. list-table::
   :header-rows: 1

   * - corner (func)
     - core_clk insertion / skew (ns)
     - axi_clk
     - adc_clk
     - link_clk
     - core_clk and axi_clk skew
   * - ss_100C_1v60
     - 5.104 / 1.390
     - 3.642 / 0.052
     - 4.867 / 1.192
     - 2.065 / 0.115
     - 1.514
   * - tt_025C_1v80
     - 3.040 / 0.863
     - 2.061 / 0.038
     - 2.866 / 0.718
     - 1.229 / 0.083
     - 1.017
   * - ff_n40C_1v95
     - 2.229 / 0.706
     - 1.398 / 0.029
     - 1.998 / 0.503
     - 0.864 / 0.066
     - 0.860

The shift mode gives the same figures. The latest core_clk sinks are the
SRAM clock pins (history D and the delay lines), 1.4 ns after the earliest
register at the slow corner, and the latest adc_clk sinks are the
pass-through's east stage. At the fast corner with the limits loosened to
6 ns and 2 ns the same session passes; with the parasitics file missing it
stops with an error and a non-zero exit.

What remains
------------

* The floorplan: the column of delay lines and history D leaves the west
  and east halves three narrow channels. Widening the band between the
  delay lines, or moving one of them beside the other, should remove the
  last global overflow and most detailed-routing violations.
* A designed adc_clk trunk to the front end and the pass-through's east
  stage, and a core_clk tree with the SRAM clock pins balanced against their
  registers. The stock tree misses the 3.5 ns insertion limit by 1.6 ns and
  the 0.6 ns skew limit by 0.8 ns at the slow corner.
* Repair on global-route parasitics (setup -1.8 ns there against -0.1 ns
  after the tree) and repair_design for the slew and capacitance misses.
* Detailed routing to convergence, antenna repair after it, metal density
  fill, and the sign-off checks, none of which ran in this pass.
