Physical plan
=============

``bpm`` is one flat block on sky130hd. Standard cells take about 1.0 mm2
after placement and the nine SRAMs 2.373 mm2. The scripts that build the
floorplan find every macro and port by name and derive the positions from
the core outline, so the numbers below move with the core.

Outline
-------

The core must be 45% full after placement, with scan flops, taps and the
placement's repair buffers counted (review R8). Placement multiplied the
synthesized cell area by 1.36 on the first outline, so the 0.781 mm2 of the
chosen synthesis was expected to place as 1.06 mm2. The core is then

``(1.06 + 2.373) / 0.45 = 7.63 mm2``

and at 1.6:1 it is 3,493.24 by 2,184.16 um (7,594 sites by 803 rows), with
10 um between core and die for the pins. Placement 5 filled it to 44.3%
(runs/README.rst).

Macros
------

The SRAMs stand where their data flows. The sine table is at the west edge,
level with the history rows, with its NCO read port facing the front end
below and its host port facing the register file. The six history SRAMs form
two rows of three along the north edge, east of the register file; the top
row is mirrored so that both rows read (port 1) into the 100 um channel
between them, where the host read registers sit. The FIR delay line I is at
the south edge east of the front end, delay line Q 100 um below the history
rows, and the multiply-accumulate units sit in the band between them.

Every SRAM keeps at least 40 um to the core edge and 60 um to its
neighbours, because the macros have signal pins on all four edges
(review R7). The top edge of every SRAM sits 0.8 um above a multiple of
6.9 um, where the SRAM pins route cleanly on this kit. Soft blockages keep
logic out of the 60 um channels between history columns and out of the
100 um channel between delay line Q and history D, whose write ports face
each other across it; that blockage spans both macros' widths, so the
channel's mouths stay clear too.

The band between the two delay lines is free of macros from edge to edge and
carries the raw pass-through. ``raw_in`` enters at its west end and
``raw_out`` leaves at its east end, and each pass-through register stage is
placed beside its own pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``adc_data_*``, ``adc_turn`` between the band and the sine table,
       ``raw_in`` at the band
   * - east
     - ``raw_out`` at the band
   * - south
     - ``link_word``, ``link_valid``, ``link_ready`` in the middle
   * - north
     - AXI, the four clocks, ``rst_n``, scan ports, ``test_mode``

Pins are on met2 and met3. Signals route on met1 to met4.

Power grid
----------

VPWR and the SRAMs' vccd1 join VDD, VGND and vssd1 join VSS. The grid has
met1 rails on every row, met4 straps 1.6 um wide every 54.4 um and met5
straps 3.2 um wide every 27.2 um over the whole core, SRAMs included. Each
SRAM brings its supplies to met4 at its left and right edges, where the met5
straps land on them.

The drop budget is 3% of 1.8 V, 54 mV per rail. ``report_power`` on an early
placement gave 356 mW at the fast corner with 10% input activity, 35 mW of it
in the SRAMs. With 5 mW per SRAM this is taken as 400 mW, or 220 mA, spread
over about 1.6 mm2 of logic.

.. list-table::
   :header-rows: 1

   * - part
     - current
     - resistance
     - drop
   * - met1 rail between met4 straps 54.4 um apart
     - 0.33 uA/um
     - 0.26 ohm/um
     - 0.03 mV
   * - met4 strap between met5 crossings 27.2 um apart
     - 0.18 mA
     - 0.029 ohm/um
     - 0.02 mV
   * - met5 strap across 3.5 mm of dense logic, fed at both ends
     - 5.5 mA
     - 31 ohm
     - 21 mV (1.2%)

The met5 straps set the drop, so they are twice the platform's width, and
the met4 straps have half its density to leave met4 to signals. These are
hand estimates on the typical-only SRAM view. The sign-off command measures
the drop on the routed layout (its record is in ``runs/signoff.rst``).

Clocks
------

Each of the four clocks gets its own tree, built to 0.6 ns of skew and
3.5 ns of insertion delay at the slow corner. The clock ports are on the
north edge, so each port gets a root buffer beside it. ``axi_clk`` has about
100 registers and ``core_clk`` about 7,000, so the axi tree is delayed to
within 0.2 ns of the core tree's mean arrival, since paths between them are
timed as synchronous. The SRAM clock pins are balanced with the registers
that drive them, because a read leaves only the second half of the cycle.
``adc_clk`` reaches both the west front end and the east pass-through stage,
across 3.5 mm. The first tree figures are in ``runs/back_end_1.rst``.

As built (``flow/cts_trunk.tcl``, ``flow/cts_tree.tcl``,
``flow/cts_sinks.tcl``, ``flow/cts_balance.tcl``; figures in
``runs/clock_tree_2.rst``):

- ``core_clk``, ``axi_clk`` and ``link_clk`` are built by the project's own
  script, level by level from the placed registers: leaves of at most 20
  clock pins, branches of 6 leaves, regional drivers of 4 branches and
  trunk buffers at the centre, every driver a clkbuf_16 at the centre of
  its loads. Each clock gate drives a clkbuf_16 beside it and hangs on the
  root net; each SRAM clock pin has a clkbuf_4 beside it on a short tree of
  its own. ``link_clk`` has one tap at the centre of its registers, and
  ``axi_clk`` gets clkbuf_16 stages in front of its branch until its mean
  is within half a stage of the core mean.
- ``adc_clk`` has a root beside its port for the west front end and a trunk
  of clkbuf_16 repeaters, at most 1.5 mm apart, to a tap by the east
  pass-through stage. The tree builder builds below both, and the
  ``adc_clk`` SRAM clock pin joins the register tree after it.
- The ``adc_clk`` port is placed with the other pins, in a 20 um window on
  the north edge above the centre of the front end's registers (x 753.24
  um on placement 6).
- Every clock pin is held to 150 ps of slew at tt, and each tree is then
  balanced from the leaves up with clkbuf_2 cells in front of the earlier
  of two siblings.

On placement parasitics at ss the skew target is met on every clock, and
the insertion target is missed on core_clk (3.371 to 3.878 ns), axi_clk
(up to 3.629 ns) and adc_clk (up to 3.599 ns).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - SRAM read to its register
     - about 4.5 ns
     - half of 13.333 ns, less the macro's 3 ns read after the falling edge
       derated by 10%, less setup and uncertainty
   * - ADC inputs to the first register
     - 7.99 ns
     - 13.888 ns less 5.5 ns outside and 0.4 ns uncertainty
   * - ``raw_in`` to the west stage, east stage to ``raw_out``
     - 7.19 ns each
     - 13.888 ns less 6.3 ns outside and 0.4 ns uncertainty
   * - pass-through west stage to east stage
     - 13.49 ns
     - one adc_clk period less uncertainty, across 3.5 mm with buffers
   * - link ports
     - 9.1 ns
     - 16.0 ns less 6.4 ns outside and 0.5 ns uncertainty
   * - AXI ports
     - 13.87 ns
     - 26.666 ns less 12 ns outside and 0.8 ns uncertainty

Port budgets count from the mean clock arrival at the port registers, so the
port registers of each interface must sit close together in the tree.
