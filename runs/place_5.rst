Placement 5: synthesis without the early ABC pass, core for 45%
================================================================

This placement uses the synthesis chosen in ``synthesis.rst`` (117,847
cells), the core of ``floorplan.rst`` (3,493 by 2,184 um), timing-driven
global placement with the buffer trees kept, and the fixes that followed the
first pass of this run:

- the pass-through port buffers move to the pins with their registers
  (``place_1.rst``);
- constants that synthesis left behind inverters and buffers in kept modules
  are tied at their loads, because the timer never repairs a constant net and
  these had slews up to 2.9 ns (57 cells removed, 467 loads tied);
- the ``scan_en`` tree is built on the final placement and repaired with
  ``test_mode`` (``scan.rst``).

Figures
-------

Slow corner for setup, fast corner for hold, ideal clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - placement 4
     - placement 5
   * - core_clk WNS, TNS (ns)
     - -1.027, -95.5
     - 2.221, 0
   * - adc_clk WNS (ns)
     - 0.736
     - 2.402
   * - axi_clk WNS (ns)
     - 8.354
     - 8.770
   * - link_clk WNS (ns)
     - 4.979
     - 4.344
   * - recovery, worst (ns)
     - 7.645
     - 7.178 (removal 0.033 at the fast corner)
   * - worst hold (ns)
     - 0.049
     - 0.033
   * - pins over the 0.75 ns slew limit
     - not measured
     - 56, none over 1.7 ns; 6 SRAM outputs at their 0.03 pF limit
   * - cells with taps (mm2), utilization
     - 0.888, 47.5% (plan's core)
     - 1.006, 44.4%
   * - global placement
     - 2,675 s
     - 5,720 s

Worst paths
-----------

Every clock meets setup with at least 2.2 ns. The tightest paths, for the
RTL owners (slack at ss_100C_1v60 in ns):

.. list-table::
   :header-rows: 1

   * - clock
     - slack
     - startpoint
     - endpoint
   * - core_clk
     - 2.221
     - ``u_link_tx/u_link_fifo/g_pointer_sync[2].u_rd_gray_sync/q``
     - ``u_link_tx/u_link_fifo/storage_q[4][*]`` enables (full flag to 64 write
       enables)
   * - core_clk
     - about 2.3
     - ``u_fir_engine/pilot_h_q[0]``
     - ``u_fir_engine/u_pilot_q/carried_q``, ``saved_q`` (coefficient into the
       carry-save tree)
   * - adc_clk
     - 2.402
     - ``g_channel[2].u_mixer/sample_q[5]``
     - ``g_channel[2].u_mixer/q_product_q[28]`` (14 by 16 product in one cycle)
   * - axi_clk
     - 8.770
     - ``u_regfile/read_ack``
     - ``u_axi_slave/s_axi_rdata[*]`` enables
   * - link_clk
     - 4.344
     - ``link_ready``
     - ``u_link_tx/link_word[*]`` enables
   * - recovery
     - 7.178
     - ``u_adc_reset/sync_q``
     - ``g_channel[0].g_stream[0].u_cic`` flops

Ports and SRAM reads, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - path
     - slack
   * - ``raw_in`` to first stage, first stage ``raw_out``
     - 6.031, 5.177
   * - ``adc_data`` to capture
     - 7.021
   * - ``link_valid`` out
     - 5.687
   * - AXI in, AXI out
     - 11.719, 12.403
   * - delay line reads to ``u_fir_engine/sample_*_q`` (half cycle)
     - 3.712
   * - history reads to ``u_history_writer/capture_q``
     - 3.462
   * - sine table reads (NCO, host)
     - 4.248, 2.952

The mixer's single-cycle product is the tightest adc_clk logic, and the
multiply-accumulate tree with its coefficient select the tightest core_clk
logic; both leave more than 15% of the period.

Notes
-----

The setup repair after placement (``flow/place_repair.tcl``) found no
violation in this run. Global placement took 95 minutes against 63 in the
first pass of this run (3,752 s), because ``scan_en`` now reaches global
placement as one net of 11,290 pins; building a first tree at stitching as
well would restore the shorter time, and was not run. The 56 pins over the slew
limit are left by detailed placement after repair (pass-through registers,
a few ``scan_en`` buffers, constant nets inside the ``u_position``
multipliers); the repair after the clock tree is expected to clear them, which
is not checked yet. ``place.png`` shows that the multiply-accumulate units
sit east of the delay lines and only partly in the band between them. Hold before the clock tree shows only that no path is
grossly short; it is repaired after the tree. Timing rests on the SRAMs'
typical-only view with a 10% derate, so the SRAM read paths are estimates.
