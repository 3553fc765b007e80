Sign-off of route 1
===================

``make signoff`` on the database of ``route_1.rst`` (placement 5, clock
trees of ``clock_tree.rst`` trial 7): ``scripts/signoff_all.sh`` runs
``signoff run signoff/bpm.toml`` (both modes, three corners, 8 jobs) and
then the project's own checks, each whatever the one before gave, with a
log each in ``build/signoff/steps/``.

Sign-off run 1
--------------

The first run took 2,255 s. Its verdict was ``SIGNOFF FAIL``: 11 checks
passed, 6 were open, and 13 failed only on rows of ``signoff/pending``
that still named them although nothing failed under them any more
("nothing fails under the pending row ... remove the row"): gatesim, equiv,
structure, crossings, macros, grid, routing, power, ir, drc, lvs, corners
and parasitics. Those rows were removed and the run repeated (run 2,
below). Its figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, size, coverage, mutants, placement, sdc,
       constrained, exceptions, goals
     - pass; bench 16 of 16, latency 140 and interval 66 core cycles,
       coverage 99.57% of lines and 99.02% of branches
   * - gatesim, equiv, structure, crossings, macros, grid, corners,
       parasitics
     - every item passed (gatesim 20 of 20 on the final netlist)
   * - routing
     - no router marker, no open or short; 4.85 m of wire, 840,485 vias
   * - drc
     - no marker (the kit's sky130A_mr deck; density not checked, the
       SRAMs black boxes)
   * - lvs
     - every pin of every instance matches the database (SRAMs black boxes)
   * - power
     - 168.2 mW at tt over a workload of 325.9 us: internal 90.2, switching
       32.8, leakage 0.14; clock 33.9, SRAMs 79.3 (Liberty and 5 mW each)
   * - ir
     - 0.068% (1.2 mV) worst on VSS, 0.04% on VDD, each net fed at its 80
       met5 pin shapes as ideal supplies
   * - slack (open)
     - setup -1.184 ns at ss (444 endpoints, TNS -237.1 ns), +4.34 ns at tt,
       +4.84 ns at ff; hold -0.070 ns at ff (25 endpoints), -0.106 ns at tt,
       -0.034 ns at ss; shift mode: removal -0.896 ns at ss from ``rst_n``
       to 28 AXI registers, setup +16.4 ns
   * - electrical (open)
     - 779 pins over the 0.75 ns slew limit at ss (worst 3.44 ns at history
       D ``din0[27]``), 68 over capacitance (worst ``place21740/X``
       484.9 fF against 353.4 fF)
   * - clocks (open)
     - link_clk port registers 0.552 ns from their mean (limit 0.5 ns);
       10 clock pins over 150 ps of slew at tt (worst 715 ps,
       ``u_link_tx/u_halt_sync``)
   * - antenna (open)
     - 677 nets (worst ratio 590 against 400)
   * - rtl (open)
     - 88 RTL registers that synthesis merged have no partner; s_axi_rresp[1],
       204 registers and 52 SRAM data inputs that depend on them differ in
       the random-start runs
   * - record (open)
     - ``runs/signoff.csv`` is written only from a passing run

Sign-off run 2
--------------

The same ``make signoff`` with the stale rows removed and the own checks'
figures written into ``signoff/pending`` took 2,071 s for the sign-off
command and ended:

.. code-block:: text

   SIGNOFF OPEN bpm (not signed off): 24 passed; open: rtl, antenna, slack,
   clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 1's (the two reports differ only in the RTL
simulation's run time). Every failing item is one of the rows of
``signoff/pending``; the design is not signed off.

Own checks, the same in both runs:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``scripts/scan_shift.sh`` on ``6_final.odb``
     - pass: 8 chains, R3 walk unloaded unchanged
   * - ``scripts/four_state.sh rtl``
     - pass
   * - ``scripts/four_state.sh 6_final.v``
     - FAIL: 4,645 of 5,185 checks unknown, all of them ``scan_out``: five
       of the eight chains end on flops without reset; every functional
       output (link, AXI handshakes and responses, ``raw_out[65]``) is known
       after reset (a copy of the bench that prints each output showed it on
       the clock-tree database)
   * - ``scripts/check_sram_drivers.tcl``
     - pass, 9 macros
   * - ``scripts/check_clocks.tcl`` (final layout, extracted)
     - FAIL at ss: core_clk skew 1.269 ns, insertion 4.660 ns; axi_clk
       insertion 3.747 ns; at tt core_clk skew 0.757 ns. adc_clk (0.524,
       3.187 ns) and link_clk (0.536, 3.337 ns) meet both targets at every
       corner, and every clock at ff.
   * - ``scripts/check_floorplan.tcl``
     - pass

The core_clk skew at ss on the routed layout (1.27 ns) is larger than on
placement parasitics (0.93 ns): the gates and SRAM buffers that climbed the
tree load its upper nets with long wires (``clock_tree.rst``).

Worst paths
-----------

Setup at ss_100C_1v60 (``timing/func/ss_100C_1v60/setup.rpt``, load in fF,
slew and delay in ns), the link FIFO's full flag into its storage enables:

.. code-block:: text

   Startpoint: u_link_tx/u_link_fifo/g_pointer_sync[2].u_rd_gray_sync/q$_DFF_PN0_
   Endpoint: u_link_tx/u_link_fifo/storage_q[4][45]$_DFFE_PP_
        1   87.5150    0.3854    0.4850    7.8404 ^ u_link_tx/u_link_fifo/place17373/X (buf_4)
        1  410.3335    1.7225    1.1633    9.0038 ^ u_link_tx/u_link_fifo/place17372/X (buf_4)
        2   60.8566    0.2983    1.7955   10.7992 ^ u_link_tx/u_link_fifo/place17371/X (buf_4)
                                          16.9593   data arrival time
                                          15.7750   data required time
                                          -1.1842   slack (VIOLATED)

A buf_4 from placement drives 410 fF of routed wire; the slew at its load
costs the next buffer 1.8 ns. No repair has seen this net since placement.

Hold at ff_n40C_1v95 (``timing/func/ff_n40C_1v95/hold.rpt``): the launch
reaches ``u_cordic/out_magnitude[7]`` through tree levels 1 to 3 that each
drive two buffers (78 to 88 fF), the capture reaches
``u_cordic/scale_plus_q[40]`` through ``clkbuf_1_0_0`` and ``clkbuf_2_0_0``,
which drive 185 fF each: the clock gates and SRAM buffers that climbed the
tree hang on these nets, and the capture clock arrives late.

A trial that repairs on global-route parasitics
-----------------------------------------------

In parallel, a copy of the flow from the same clock-tree database ran with
``SKIP_INCREMENTAL_REPAIR = 0`` and one round of antenna repair after
detailed routing, on 6 threads in ``build/bpm_r2`` (settings on the command
line, not committed). At global route, ``repair_design`` found 181 slew
and 70 capacitance misses and inserted 317 buffers (353 s), and
``repair_timing`` took setup from -0.083 ns to +0.041 ns and inserted 26
hold buffers. Detailed routing converged to no violation; the antenna
repair after it and a second detailed routing left 91 antenna nets (677 in
route 1). The flow's final report (extracted, both corners in one session)
gives setup WNS 0.00 and TNS 0.00 ns, 404 pins over the slew limit and 18
over capacitance (711 and 71 in the same report of route 1); the worst
slews (1.92 ns) are on nets that the antenna repair loaded with diodes
after the last repair of slew. This trial ran after sign-off run 1 and was
not signed off; it is the starting point of the next pass, with a slew
repair after the antenna repair.

Sign-off run 3
--------------

``make signoff`` on route 4 (``route_4.rst``) was stopped in its DRC step,
so it gave no verdict. Its timing reports, read
afterwards, gave hold -0.092 ns at tt on ``u_cordic/tag_q``, 423 pins over
the slew limit at ss and 80 unannotated nets, the ``clock_twin_N`` nets
whose names a cell shared; its gate-level run stopped at flattening on the
same names.

Sign-off run 4
--------------

The release run (``release_1.rst``): ``SIGNOFF FAIL``, 23 checks passed,
rtl failed only on its stale pending row, and antenna, slack, clocks,
electrical and record open.
