Checks of the flow
==================

``make place`` stops on four kinds of fault, each in the hook of the stage
where it can first be seen, and ``scripts/check_floorplan.tcl`` holds the
placed database to the floorplan and scan targets. Each check was seen to
fail once on a spoiled input; the inputs were built in a scratch session from
the placed database of ``place_3.rst`` and run through the same hook scripts.

.. list-table::
   :header-rows: 1

   * - fault
     - check
     - spoiled input
     - result
   * - a constraint that matches nothing
     - ``flow/strict_sdc.tcl`` (``PLATFORM_TCL``, every stage)
     - the SDC plus ``set_false_path -hold -to [get_pins u_nco/phase_register*/D]``
     - ``[ERROR FLW-0950] constraint matches nothing: pin 'u_nco/phase_register*/D' not found.``
   * - an illegal macro
     - ``flow/check_macros.tcl`` (after macro placement)
     - delay line Q moved onto the sine table
     - ``[ERROR FLW-0981] 1 macro placement problems``, after
       ``u_fir_engine/u_delay_q/u_macro overlaps u_sine_table/u_macro``
   * - an unconnected supply
     - ``flow/check_supply.tcl`` (after the grid and after detailed placement)
     - the global connection of ``vccd1`` left out
     - ``[ERROR FLW-0991] 9 supply pins are unconnected``
   * - an unconstrained endpoint
     - ``flow/check_place.tcl`` (after detailed placement)
     - the output delays of ``raw_out`` left out
     - ``Warning: There are 66 unconstrained endpoints.`` and
       ``[ERROR FLW-1020] check_setup -unconstrained_endpoints found a problem``
   * - a path between asynchronous clocks outside the exceptions
     - ``flow/check_place.tcl``
     - the synchronizer bound left out of ``constraints/crossings.sdc``
     - eight ``FLW-1022 unlisted crossing`` warnings, for example
       ``adc_clk to core_clk: u_adc_capture/window_gray[2]$_DFFE_PN0P_/Q to
       g_window_sync[2].u_window_sync/meta_q$_DFF_PN0_/D``, and an error

``make check-floorplan-spoiled`` builds a spoiled copy of the placed database
(``scripts/spoil_floorplan.tcl``: the sine table pushed to the core edge,
delay line Q turned to R0, ``raw_out[0]`` moved to the north edge and one flop
cut out of chain 0) and requires the floorplan check to fail on it. It
reported:

.. code-block:: text

   FAIL  edge_distance          nearest 0.0 um (u_sine_table/u_macro), at least 40
   FAIL  macro_distance         nearest 0.0 um (u_fir_engine/u_delay_q/u_macro and u_history_writer/u_history_d/u_macro), at least 60
   FAIL  macro_keepout          2128 cells overlap a macro
   FAIL  orientation            ports facing away: u_fir_engine/u_delay_q/u_macro dout1 (R0)
   FAIL  passthrough_band       widest macro-free band 449.3 to 980.6 um; 1 raw pins outside it
   FAIL  pin_sides              1 pins off their side: {raw_out[0] (north, not east)}
   FAIL  scan_chains            chain 0 does not reach scan_out[0]; 531 scan flops in no chain; ...
   check_floorplan: 8 checks failed

The utilization check also failed there, as it did on the unspoiled database
of that run, whose core was still the plan's first estimate.

The floorplan check reads ``flow/config.mk`` for ``MAX_ROUTING_LAYER`` and
``constraints/scan_chains.tcl`` for the chain clocks. Its targets and
tolerances:

.. list-table::
   :header-rows: 1

   * - check
     - target
   * - outline
     - 1.6:1 within 0.02, wider than tall
   * - utilization
     - cells, taps and SRAMs over the core, 45% within 2 points
   * - edge and macro distance
     - at least 40 um to the core edge, 60 um between SRAMs
   * - keep-outs
     - no cell over a SRAM, soft blockages over the four history channels
       and over the channel above delay line Q
   * - orientation
     - every SRAM read port, and every write port but the delay lines', faces
       the cells on its nets
   * - pass-through
     - a macro-free band at least 100 um high holding every raw pin, and each
       stage register within 100 um of its edge
   * - pins
     - each port on its edge, no pin above met4
   * - routing layers
     - ``MAX_ROUTING_LAYER = met4``, supply stripes only on met1, met4, met5
   * - scan
     - no plain flop; eight chains from ``scan_in`` to ``scan_out``, each on its
       own clock, within two flops of the others of its domain, none ending on
       a synchronizer first stage, every scan flop in exactly one

``signoff run signoff/bpm.toml --early`` on the placed database of
``place_5.rst`` passed lock, constrained, exceptions, sdc and the tap rule in
both modes (``SIGNOFF PARTIAL``, 5 passed). It notes that the hold false paths
on the clears of the reset synchronizers clocked by core_clk lie inside one
clock, which the constraints' reason has to carry.
