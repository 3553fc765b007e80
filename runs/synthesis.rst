Synthesis settings
==================

The flow synthesizes with Yosys (``read_slang``, ``SYNTH_HIERARCHICAL = 1``)
and maps to the ss_100C_1v60 library, the corner that sets the clock. The
closing notes for sky130hd at this size suggest ``ABC_AREA = 1``, no adder
map and ``SYNTH_ARGS = -noabc``. Four settings were compared on the same RTL
before the choice was made, because the first one missed the cell budget and
the second one missed timing.

First synthesis
---------------

The first synthesis used the suggested settings with the flow's stock
Kogge-Stone carry map:

.. code-block:: text

   141414 3.25E+06 bpm
   Chip area for top module '\bpm': 3250769.832400
   of which used for sequential elements: 278809.900800 (8.58%)

That is 141,414 cells and 0.878 mm2 of standard cells beside 2.373 mm2 of
SRAM. The specification plans about 40,000 cells with a ceiling of 80,000,
and sign-off allows the synthesized netlist 1.5 times the ceiling, buffers
and ties aside, so 120,000. The eight CIC decimators took 4,000 cells each,
most of them in Kogge-Stone prefix trees on 33-bit adders, and the four
mixers and four multiply-accumulate units about 6,700 each.

Booth multipliers and Brent-Kung adders
---------------------------------------

``SYNTH_OPERATIONS_ARGS = -booth`` replaces the stock operator options, so
multipliers are Booth-encoded and adders keep Yosys' Brent-Kung carry. With
the synthesis pass's own early ABC run left in, the RTL of that hour gave
76,725 cells, and 87,058 after the RTL grew. Placed (``place_3.rst`` and
``place_4.rst``), its worst paths were ripple-carry chains of 40 ``nand3``
cells: the early ``abc -fast`` pass had flattened the Brent-Kung adders, and
the later delay-oriented ABC script does not restore the structure.

Comparison
----------

Each setting was synthesized from the same RTL and timed at ss_100C_1v60
without wires or placement, so the slack below is logic depth alone (the
worst setup slack into the registers of each unit, in ns, at 13.333 ns):

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - cell area (mm2)
     - FIR MAC
     - calibration
     - mixer
     - CORDIC
     - divider
     - CIC
   * - Booth, early ABC pass
     - 87,058
     - 0.675
     - 4.53
     - 3.69
     - 4.36
     - 4.82
     - 5.93
     - 5.73
   * - Booth, ``ABC_AREA = 0``
     - 73,964
     - 0.727
     - 5.30
     - 4.99
     - 2.53
     - 1.14
     - 4.82
     - 4.84
   * - Booth, ``-noabc``, stock adder map
     - 67,773
     - 0.681
     - 1.57
     - 2.91
     - 1.72
     - 2.51
     - 7.15
     - 7.73
   * - Booth, ``-noabc``, no adder map
     - 117,847
     - 0.781
     - 7.34
     - 7.27
     - 6.87
     - 6.61
     - 7.71
     - 9.53

Placement cost the multiply-accumulate path about 5.5 ns on top of its logic
depth in ``place_3.rst``, so only the last setting leaves room at every unit.
The full adders of the stock map take about 1.2 ns each at the slow corner,
which is why that setting, though the smallest, is the slowest.

Choice
------

The flow uses ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc`` and ``SYNTH_OPERATIONS_ARGS = -booth``
(``flow/config.mk``). It has 114,596 cells besides 3,242 buffers and ties,
95% of the 120,000 that sign-off accepts, so about 5% of RTL growth is left.
The RTL owners should know that the count is three times the estimate of
40,000: 46,675 of the cells are ``nand2_1`` in the Booth arrays of the four
mixers, four multiply-accumulate units, the gain multiplier and the CORDIC.

``ABC_CLOCK_PERIOD_IN_PS`` has no effect with these scripts: a run at 8.5 ns
gave the same netlist, cell for cell, as one at 13.333 ns, because neither
ABC script reads the delay target.
