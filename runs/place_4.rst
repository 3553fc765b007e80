Placement 4: timing-driven placement
====================================

Same netlist and core as ``place_3.rst``, with the generic synchronizer
bound and timing-driven global placement, the buffer trees kept through it
(``place_2.rst``).

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - placement 3
     - placement 4
   * - core_clk WNS (ns)
     - -3.226
     - -1.027
   * - core_clk TNS (ns), endpoints
     - -304.7, 199
     - -95.5, 146
   * - adc_clk WNS (ns)
     - -2.163
     - 0.736
   * - axi_clk WNS (ns)
     - 9.039
     - 8.354
   * - link_clk WNS (ns)
     - -2.093
     - 4.979
   * - worst hold, fast corner, ideal clocks (ns)
     - 0.049
     - 0.049
   * - utilization
     - 47.9%
     - 47.5%
   * - global placement
     - 441 s
     - 2,675 s

The multiply-accumulate unit now sits together and the remaining misses are
logic depth: ``u_fir_engine/u_beam_i/carried_q[2]`` to ``sum[45]`` (-1.027 ns)
and ``u_cal_loop/step_channel_q[1]`` to ``integrator_q[77]`` (-0.895 ns), both
ripple-carry adders from synthesis. All other checks of
``scripts/check_floorplan.tcl`` passed; utilization failed, as expected on the
plan's core. Timing-driven placement took six times as long.
