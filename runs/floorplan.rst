Floorplan
=========

The floorplan follows the plan's section Floorplan and reviews R7 and R8.
The scripts that build it find every macro and port by name and derive the
positions from the core outline, so the figures below move with the core.

Core size
---------

The core holds nine SRAMs of 2.373 mm2 and must be 45% full after placement,
with scan flops, taps and the repair buffers of placement counted. The first
outline, 3,315 by 2,072 um from the plan, came out at 47.9% in
``place_3.rst`` with 0.915 mm2 of cells and taps, for 0.675 mm2 of
synthesized cells: placement multiplies the synthesized area by 1.36. The
synthesis chosen in ``synthesis.rst`` has 0.781 mm2, so placement is expected
to hold 1.06 mm2 and the core needs (1.06 + 2.37) / 0.45 = 7.63 mm2. At
1.6:1 that is 3,493.24 by 2,184.16 um (7,594 sites by 803 rows), with a 10 um
margin to the die for the pins. Placement 5 in the runs table gives the utilization that
this core reached.

Macros
------

``flow/macro_place.tcl`` places the SRAMs from the data flow:

.. list-table::
   :header-rows: 1

   * - SRAM
     - place
     - orientation
     - reason
   * - history A, B, C (top row)
     - north edge, east of the register file, 60 um below the core edge
     - MX
     - read port (port 1) faces the channel between the rows, write port the
       north strip
   * - history D, x, y (bottom row)
     - 100 um below the top row
     - R0
     - read port faces the same channel, write port the logic below
   * - sine table
     - west edge, level with the top row
     - R180
     - NCO read port faces the front end below, host port the register file
       to the north-east
   * - FIR delay line I
     - south edge, east of the west third
     - R0
     - tap read port faces the band of multiply-accumulate units
   * - FIR delay line Q
     - 100 um below the history rows, above delay line I
     - MX
     - tap read port faces the same band

Every macro keeps at least 40 um to the core edge and 60 um to its
neighbours (review R7). The history rows are 100 um apart because both rows
read into that channel: 210 read nets, where met1 and met3 give about four
horizontal tracks per um. The delay line Q stands 100 um below the history
rows because the write ports of both face that gap. The top edge of every
SRAM sits 0.8 um above a multiple of 6.9 um, where the SRAM pins routed
cleanly on this kit. The band between the two delay lines is free of macros
from edge to edge and carries the raw pass-through; ``flow/pins.tcl`` puts
``raw_in`` and ``raw_out`` at its two ends and ``flow/prepare_repair.tcl``
puts each pass-through register and its port buffer beside its pin, since global placement is
indifferent to where two flops sit along a straight path. Soft blockages
keep logic out of the four 60 um channels between history columns and out
of the 100 um channel between delay line Q and history D, over both macros'
widths (``flow/blockages.tcl``).

Pins
----

``flow/pins.tcl`` gives each interface a region of its edge: ADC samples and
the turn marker on the west edge between the band and the sine table,
``raw_in`` and ``raw_out`` at the ends of the band, the link south of the
middle beside delay line I, and AXI, clocks, ``rst_n``, scan and
``test_mode`` on the north edge between the sine table and the history rows.
Pins are on met2 and met3.

Power grid
----------

``flow/pdn.tcl`` connects VPWR and vccd1 to VDD, VGND and vssd1 to VSS, and
builds met1 rails on every row, met4 straps 1.6 um wide every 54.4 um and met5
straps 3.2 um wide every 27.2 um over the whole core, SRAMs included. Each
SRAM brings vccd1 and vssd1 to met4 at its left and right edges, where the
met5 straps land on them.

The drop budget is 3% of 1.8 V, 54 mV per rail. Power was estimated with
``report_power`` at the fast corner on the placed database of
``place_3.rst``, with 10% activity on the inputs: 356 mW, of which 35 mW in the
SRAMs. With the specification's 5 mW per SRAM this is taken as 400 mW, 220 mA.
The logic fills about 1.6 mm2, so its current density reaches 0.12 uA/um2.

.. list-table::
   :header-rows: 1

   * - part
     - current
     - resistance
     - drop
   * - met1 rail, 2.72 um of cells per um, between met4 straps 54.4 um apart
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
   * - the same strap fed at one end only
     - 5.5 mA
     - 31 ohm
     - 86 mV (4.8%)

The met5 straps set the drop, so they are twice the platform's width and the
met4 straps half its density, which leaves more met4 to signals. Fed from
both the east and west edges, or over the met5 pins as the grid is built, the
drop stays under half the budget; a feed from one edge only would break it.
Each SRAM takes 2.8 mA through about 30 via4 arrays, far below the 2.49 mA
per via of the technology's current limit, and the densest met5 strap carries
5.5 mA against its limit of 32 mA. These figures are a hand estimate; the
drop has not been analysed on the layout, which has no routing yet, and the
SRAM power rests on their typical-only view.
