Four-state run on route 5's netlist
===================================

The release run's four-state check on route 5's final netlist reported 10
unknowns in 5,185 checks, while the same check on the RTL and the sign-off's
two-state gate-level runs passed. The log's times were printed in ps under an
``ns`` label, so the unknowns lie at 513 to 553 ns and from 64.95 us on, not
at the microsecond and millisecond times first recorded in signoff/pending.

Cause
-----

``scan_out[4]`` at four checks between 513 and 553 ns
   Chain 4 ends on ``g_channel[1].g_stream[1].u_cic/integrator3_q[17]``, a
   flop with reset. After the reset the adc domain runs on the sine table
   before it is loaded, and the SRAM model returns X, which reaches the
   integrator at 479.1 ns. The testbench's adc soft reset clears it at
   553.4 ns. The RTL holds the same X over the same interval but ties
   ``scan_out`` to 0 until the chains are stitched, so its run cannot show
   it. In silicon the integrator holds arbitrary data until the soft reset
   that the loading sequence requires.

Low bits of six link words from 64.95 us on
   A race of the zero-delay models. The delay-line SRAM's clock pin is
   eight cells down the core_clk tree, and the flops that drive its pins
   five to seven. With every cell at zero delay a flop output reached the
   macro's pins before the macro's own clock edge, and the model sampled
   the next cycle's ``csb0``: a spurious write at 62,936 ns and a dropped
   write of channel 3 at 62,983 ns, after which no address of channel 3
   (0x30 to 0x3f) was ever written and every x and y stayed unknown. The
   extracted hold slack at the delay line's pins is +0.41 ns at ff on the
   same layout.

Fix
---

``scripts/four_state.sh`` gives the kit's flop and latch models 1 ns from
clock to output (``UNIT_DELAY`` of 1, as in ``scripts/scan_shift.sh``);
buffers keep zero delay, so every branch of a tree switches before any flop
output moves. The testbench checks ``scan_out`` from eight adc_clk cycles
after the write that asserts the adc soft reset, and prints times in ns.

.. list-table::
   :header-rows: 1

   * - run of ``scripts/four_state.sh``
     - checks
     - unknown
     - verdict
   * - route 5 netlist, release script
     - 5,185
     - 10
     - FAIL
   * - route 5 netlist, flops at 1 ns only
     - 5,185
     - 4 (all ``scan_out[4]``)
     - FAIL
   * - route 5 netlist, both changes
     - 5,192
     - 0
     - PASS
   * - RTL, both changes
     - 5,192
     - 0
     - PASS
   * - RTL with CIC integrators without reset, both changes
     - 5,192
     - 6 link words
     - FAIL

Each netlist run took about 3.5 minutes in Icarus. Not checked: netlists
other than route 5's, whether the other flops whose inputs can change
within their own clock edge in a zero-delay run (about 735, counted from
the tree depths) would change any other test, and any run with SDF delays.
