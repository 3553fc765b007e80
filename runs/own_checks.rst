Own checks seen to fail
=======================

Each script below covers something that the sign-off command does not
measure. Each was run on the design and on a spoiled copy.

.. list-table::
   :header-rows: 1

   * - script
     - design
     - spoiled input
     - result on the spoiled input
   * - ``scripts/four_state.sh rtl``
     - ``FOUR-STATE PASS``: 5,192 checks, 6 settled words, 0 unknown
       (runs/four_state_1.rst)
     - a copy of the RTL whose CIC integrators have no reset (review R5)
     - ``FOUR-STATE FAIL``: 6 unknown link words, such as
       ``0000aXxxxxxxxxxx``
   * - ``scripts/four_state.sh`` on route 5's final netlist
     - ``FOUR-STATE PASS``: 5,192 checks, 6 settled words, 0 unknown
     - the same netlist with flops at zero delay (the script before the
       change), and ``scan_out`` checked from the release of the reset
     - ``FOUR-STATE FAIL``: 10 unknowns, ``scan_out[4]`` at four checks
       between 513 and 553 ns and the low bits of six link words
   * - ``scripts/check_sram_drivers.tcl``
     - ``PASS 9 macros`` (every input bit from a flip-flop without reset or
       a constant)
     - the RTL before commit ``7ca38f4``
     - ``FAIL 22 pins of 9 macros``, for example ``u_sine_table.u_macro.csb0
       driven by a flip-flop with asynchronous reset or set``
   * - ``scripts/scan_shift.sh`` on the placed database of placement 4
     - ``SCAN SHIFT PASS``: 8 chains, 11,265 flops, the walking 1 held by
       both soft reset bits (chain 2, positions 1152 and 1607)
     - one scan connection moved by an odb edit; a wrong chain length;
       the ``test_mode`` gate of the adc soft reset tied off
     - ``SCAN SHIFT FAIL`` in each: a chain that reaches two scan inputs,
       267 mismatches on chain 2, and chains 2 and 5 unloading unknowns
   * - the ``eco`` step of ``scripts/signoff_all.sh``
     - passes on the ECO stage's record of three lines (rounds 0 and 1,
       the database written)
     - a record with a ``failed round 1`` line; no record at all
     - fails (exit 1) on each
   * - the ``signoff`` step of ``scripts/signoff_all.sh``
     - passes on a stand-in ``signoff`` on ``PATH`` that prints ``SIGNOFF
       PASS bpm`` and exits 0
     - the same stand-in printing ``SIGNOFF OPEN bpm (not signed off)`` and
       exiting 0, as the command did on closure run 4, where the step read
       pass before this change
     - fails (counted in the script's failed steps)
   * - ``scripts/check_clocks.tcl`` on back end 1
     - fails at every corner and mode (core_clk skew 1.39 ns at ss)
     - limits loosened to 6 ns and 2 ns, ff corner
     - passes (exit 0), which shows the failure comes from the figures

The scan run took 153 s and the four-state run about 60 s, in Icarus with
the kit's cell models or the RTL.
