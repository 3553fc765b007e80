Clock trees 3: link_clk taps and the sine table's clock pin
============================================================

Route 4 left two clock faults that no repair touches, because both are on
clock nets (``route_4.rst``):

- The link_clk tap stood at the weighted centre of its seven leaves and
  drove them over one net, with the leaves in groups up to 1.3 mm apart
  (x 1,043 to 2,372 um). The far leaves' inputs saw 1.17 ns of slew.
- The sine table's clock pin (``u_sine_table/u_macro/clk1``) climbed one
  level up the adc_clk tree towards the clock's mean and ended 0.223 ns
  before it, about 0.3 ns before the earliest register: 0.685 ns of spread
  on the routed layout, over the 0.6 ns limit.

Changes
-------

- ``flow/cts_tree.tcl``: the link_clk leaves are split at gaps over 300 um
  into groups, each under a tap of its own at its centre. The taps hang on
  a trunk buffer at the middle of their span, and the root reaches it by
  repeaters as before.
- ``flow/cts_sinks.tcl``: an SRAM clock pin climbs only while it is later
  than the latest register of its clock's tree, so it stays within the
  registers' spread. A clock buffer in front of a pin that is still early
  is tried at four sizes; none is used unless it brings the pin nearer to
  the mean.
- ``flow/cts_balance.tcl``: a trim takes only the last part of the name of
  the node it trims. A buffer inserted inside a module gets the module's
  path in front of its name, so a full name repeated the path
  (``u_regfile/u_fir_active_gate/u_regfile/u_fir_active_gate/...``), and
  ``read_spef`` could not find 658 nets and pins of such chains in the
  ECO trial's own SPEF (``eco_1.rst``).
- ``flow/cts_repair.tcl``: nets that share a name with an instance are
  renamed at the end of the tree stage too, for any cell that the stage
  adds.

Runs
----

Each trial ran the flow's tree step (``make cts``, 4 threads) on the placed
database of route 4 (placement 6, unchanged inputs), in a clone of its own.
Figures are the step's own report, placement parasitics, ss_100C_1v60.
Trial 1 ran the tree of commit ``514e272`` with only a clkbuf_2 tried in
front of the SRAM pin, trial 2 that commit itself (four sizes tried, none
helped), and trial 3 commit ``6325773``, the commit of the release run.
The route 4 column is that run's own tree stage (``4_1_cts.log``).

.. list-table::
   :header-rows: 1

   * - clock
     - route 4 tree
     - trials 1 and 2
     - trial 3
   * - core_clk, earliest to latest (ns)
     - 3.373 to 3.864
     - 3.373 to 3.864
     - 3.373 to 3.864
   * - axi_clk (ns)
     - 3.540 to 3.630
     - 3.540 to 3.630
     - 3.540 to 3.630
   * - link_clk (ns)
     - 2.403 to 2.614
     - 2.288 to 2.498
     - 2.288 to 2.498
   * - adc_clk (ns)
     - 2.777 to 3.462
     - 2.777 to 3.462 (sine table pin 2.777)
     - 3.093 to 3.569 (sine table pin the latest)
   * - clock pins over 150 ps at tt (from ss x 0.75)
     - 1, 183 ps
     - 1, 183 ps (the sine table pin)
     - 0
   * - worst setup / hold after the stage's repair (ns)
     - +1.949 ss / +0.030 ff
     - +1.949 ss / +0.030 ff
     - +1.949 ss / +0.031 ff

The link_clk leaves now see at most 0.275 ns of input slew at ss, the taps
0.43 ns and the trunk buffer 0.49 ns (trial 1's database, read with
OpenSTA). The sine table pin stays on its leaf, 0.028 ns after the latest
west register, and the adc_clk spread falls from 0.685 ns to 0.476 ns; its
latest pin, the sine table, is now 0.069 ns over the 3.5 ns insertion limit,
which core_clk misses by 0.364 ns anyway. On placement parasitics route 4's
adc_clk spread was 0.685 ns already, the same as on its routed layout.

Not done
--------

The insertion delay of core_clk stays over 3.5 ns (cause in
``clock_tree_2.rst``). The tree stage still judges the 150 ps slew limit at
tt from the ss slew times 0.75, and repairs hold only at ss and ff.
