Placement 3: first placed timing
================================

The first complete placement used the Booth synthesis with the early ABC pass
(87,058 cells, ``synthesis.rst``), the plan's core of 3,315 by 2,072 um and
wirelength-driven global placement (``place_2.rst``). Timing at the slow
corner, ideal clocks, 5% derates and the uncertainties:

.. code-block:: text

   GROUP core_clk slow setup -3.226 hold 0.696
   GROUP adc_clk  slow setup -2.163 hold 0.294
   GROUP axi_clk  slow setup  9.039 hold 0.558
   GROUP link_clk slow setup -2.093 hold 0.715
   TNS core_clk -304.685 violating 199

Diagnosis
---------

Three causes, read from the worst paths and the layout picture:

- ``u_fir_engine/u_beam_i/carried_q[2]`` to ``sum[38]``: 40 ``nand3`` stages
  of ripple carry in the 46-bit adder that resolves the carry-save sum, 12.3
  ns, and then ten repeaters (2.5 ns) to a register placed 1.1 mm away on the
  other side of the delay lines. The calibration integrator
  (``u_cal_loop/step_channel_q`` to ``gains[16]``, 41-bit add) and the mixer
  products (``g_channel[2].u_mixer/sample_q`` to ``i_product_q``) were ripple
  chains too. Synthesis flattened the Brent-Kung adders (``synthesis.rst``).
  Wirelength-driven placement split the multiply-accumulate unit across the
  lower delay line.
- ``u_link_tx/u_halt_sync/meta_q`` (link) and ``g_window_sync[2].u_window_sync/meta_q``
  (core) were timed as ordinary paths between asynchronous clocks: the RTL had
  gained these synchronizers after the constraints named each crossing by
  instance.
- Utilization was 47.9%, 0.915 mm2 of cells and taps with 2.373 mm2 of SRAM.

Fixes
-----

- ``constraints/crossings.sdc`` bounds every path from another clock into a
  synchronizer first stage (``*/meta_q*/D``) instead of naming each
  synchronizer, and ``flow/check_place.tcl`` now stops the flow on any path
  between asynchronous clocks left outside the crossing exceptions. Run on
  this database with the old constraints it lists the unbounded crossings and
  fails (``checks.rst``).
- Synthesis drops the early ABC pass (``synthesis.rst``).
- Timing-driven placement is back on (``place_4.rst``).
- The core is resized for 45% (``floorplan.rst``).
