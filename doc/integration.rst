Integration notes
=================

``bpm`` is the turn-by-turn processor of a four-button beam position
monitor, hardened as one flat block on sky130hd. The die is 3,513.24 by
2,204.16 um and holds nine SRAMs. The block runs on four clocks, two of
which stop and restart while the core runs, and it has one supply pair.
These notes are for the chip team that places it. The ports and registers
are in the interface description, the behaviour in the specification and
the floorplan in the physical plan.

The block is not yet signed off (section Open items). Every figure below
names the run that gave it.

Hand-off views
--------------

``make handoff`` writes the views to ``build/bpm/handoff/`` and then reads
them back with ``scripts/check_views.py``. It depends on ``make final``, so
it first brings the routed database and its GDS up to date, rerunning any
flow stage whose inputs changed. ``scripts/handoff.sh`` does the writing. It
copies the GDS and runs ``flow/handoff.tcl`` in separate OpenROAD sessions,
one for the abstract and the netlists, one for each corner and one for the
shift constraints. Each corner gets a session of its own, because a timing
model written with several corners loaded takes the slow corner's delays.
``make signoff`` runs the same two steps last, after the sign-off command
and the project's own checks.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/bpm/handoff/``
     - how it is made
   * - merged layout
     - ``bpm.gds``
     - a copy of the flow's ``6_final.gds``, which ``make final`` streams
       (through ``make gds``) with the kit's SRAM layouts merged in
   * - abstract
     - ``bpm.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``.
       It holds the outline, every signal pin, the supply pins on met5 and
       an obstruction over the whole block on every layer that the block
       uses, met1 to met5 included
   * - netlist without supplies
     - ``bpm.v``
     - ``write_verilog``, leaving out the fill, tap and decap cells (every
       cell without a signal pin)
   * - netlist with supplies
     - ``bpm_power.v``
     - ``write_verilog -include_pwr_gnd``, with ``VDD``, ``VSS`` and every
       cell
   * - timing models, functional mode
     - ``lib/bpm_ss_100C_1v60.lib``, ``lib/bpm_tt_025C_1v80.lib``,
       ``lib/bpm_ff_n40C_1v95.lib``
     - ``write_timing_model`` after the functional constraints are read
       with the clocks propagated, so each model holds the clock insertion
       delays
   * - parasitics, one file per extraction corner
     - ``spef/bpm_ss_100C_1v60.spef`` (max RC), ``spef/bpm_tt_025C_1v80.spef``
       (nominal), ``spef/bpm_ff_n40C_1v95.spef`` (min RC)
     - the sign-off run's extraction when it is newer than the database
       for every corner, otherwise an extraction with the kit's OpenRCX
       rules for each RC corner
   * - constraints, one file per mode
     - ``sdc/bpm_func.sdc``, ``sdc/bpm_shift.sdc``
     - ``write_sdc`` from the project's functional and shift constraints,
       as read on the routed database
   * - description
     - ``README``
     - the database and commit that the views come from, the source of the
       parasitics and each timing model's comment

The timing models carry no OCV derate, because ``write_timing_model`` sets
derates aside, so you must apply the chip's derates at the top. They are
written with ideal input drive, without the ``buf_4`` driving cell of the
constraints: ``write_timing_model`` would count the clock port's driving
cell into every arc, and your own drivers then come on top of it. Each
model's comment names the database and the parasitics it rests on, and
begins with ``ESTIMATE`` where a port path passes an SRAM (section SRAM
macros). ``VDD`` and ``VSS`` appear in the models as input pins without
arcs. There is no model of the shift mode. To time scan shift at the chip
level, use the netlist, the SPEF and ``sdc/bpm_shift.sdc``. The port
delays in both constraint files count from the mean clock arrival at the
port registers, which were chosen at tt_025C_1v80.

``scripts/check_views.py`` fails when a file is missing or holds a line it
cannot read. It checks that the two netlists have the same signal ports,
that every port has a pin in the abstract on its planned edge and layer,
that the supply pins are on met5 and that met1 to met4 are blocked over
the whole block. It requires both SRAM layouts in the GDS and a layout for
every cell that the GDS references, the four clocks and each mode's case
analysis in the constraints, and every port in each SPEF. It then
compares every arc of each timing model with a flat timing run of the same
corner (``scripts/port_timing.tcl``, also with ideal input drive) and fails on a difference over 20 ps
plus 2%. ``make check-views-spoiled`` spoils a copy of the views (a pin
dropped, a pin moved to another edge, an output arc scaled by 1.5 and an
SRAM left out of the GDS) and fails unless the check reports each fault.

The views of release 1.0 were built from route 5, the release run's
routed layout (commit ``6325773``), with the sign-off run's parasitics, in
353 s; ``scripts/check_views.py`` passed on them, with 1,168 arcs a corner
within tolerance (largest difference 59.4 ps at ss_100C_1v60, on the
output arc of ``raw_out[12]``). No port path passes an SRAM, so no model
is marked as an estimate. The views are rebuilt by ``make handoff`` and
are not kept in the repository.

Pins
----

The signal pins sit on the edge nearest the logic that they serve (the
physical plan, section Pins). ``flow/pins.tcl`` derives each region from
the SRAM placement, and the pin placer puts the pins within it on met3 on
the west and east edges and on met2 on the north and south edges. No pin
is above met4. The table gives each region as the script defines it, with
its extent in the current placement (the pin placement log of placement 6,
in die coordinates from the lower left corner). Take the exact pin
positions from the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - region
     - current placement (um)
   * - west
     - ``raw_in[65:0]``
     - 66
     - met3
     - the macro-free band between the top of delay line I and the bottom
       of delay line Q
     - y 449.30 to 693.50
   * - west
     - ``adc_data_a`` to ``adc_data_d`` [13:0], ``adc_turn``
     - 57
     - met3
     - from the bottom of delay line Q to the bottom of the sine table
     - y 693.50 to 1,709.46
   * - east
     - ``raw_out[65:0]``
     - 66
     - met3
     - the same band as ``raw_in``
     - y 449.30 to 693.50
   * - south
     - ``link_word[63:0]``, ``link_valid``, ``link_ready``
     - 66
     - met2
     - from the east edge of delay line I to 600 um east of it, or to
       300 um east of the die centre where that is further east
     - x 1,714.42 to 2,314.42
   * - north
     - ``adc_clk``
     - 1
     - met2
     - a 20 um window from the mean x of the ``adc_clk`` registers in the
       west half, or from 20 um east of the sine table where that is
       further east
     - x 753.24 to 773.24
   * - north
     - ``s_axi_*``, ``core_clk``, ``axi_clk``, ``link_clk``, ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 132
     - met2
     - from the east edge of the sine table to the west edge of history A
     - x 733.24 to 1,292.60

The ``adc_clk`` port is placed with the other pins, above the front end,
because its registers fill the west third of the die. In the current
placement the lower bound applies, so the window starts 20 um east of the
sine table. ``scripts/check_floorplan.tcl`` holds every port to its edge
and to met4 or below on the placed database, and ``scripts/check_views.py``
does the same, with the layer of each edge, on the abstract.

Every input is timed as driven by a ``sky130_fd_sc_hd__buf_4`` and every
output as loaded with 10 fF. Your side of each interface must stay within
the delay that the block's constraints leave outside it. Each delay counts
from the mean clock arrival at the block's port registers, so the block's
own clock insertion delay (section Clocks) is part of your timing.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block, both modes
   * - ``adc_data_*``, ``adc_turn``
     - ``adc_clk``
     - input 5.5 ns
   * - ``raw_in``, ``raw_out``
     - ``adc_clk``
     - input 6.3 ns, output 6.3 ns
   * - ``link_word``, ``link_valid``, ``link_ready``
     - ``link_clk``
     - output 6.4 ns, input 6.4 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 12 ns each way
   * - ``scan_in[i]``, ``scan_out[i]``
     - the clock of chain i
     - a quarter of that clock's period each way (10 ns in shift)

Supplies and power
------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V. The cells'
``VPWR`` and ``VGND`` and the SRAMs' ``vccd1`` and ``vssd1`` join them
inside the block. The pins are the block's met5 straps, 3.2 um wide and
running the width of the core, with each net repeating every 27.2 um
(``flow/pdn.tcl``). Below them, met4 straps 1.6 um wide every 54.4 um and
met1 rails on every row complete the grid. The met5 straps also cross the
SRAMs, which bring their supplies up to met4 at their left and right edges.
The physical plan (section Power grid) derives the widths and pitches. You
must connect your grid to the met5 straps of both nets.

The power and IR figures come from the sign-off command's power and IR
checks. The power check simulates the final netlist with its parasitics on
a workload at the functional clock periods and adds 5 mW to each SRAM, and
the IR check judges the static drop at that power. The last figures are
those of the sign-off record of route 1, run 2. They will be replaced by
those of the next sign-off run, on the current placement and clock trees.
They rest on the typical-only SRAM view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure (sign-off run 2, route 1)
     - value
   * - power at tt_025C_1v80, workload of 325.9 us
     - 168.2 mW
   * - internal, switching, leakage
     - 90.2 mW, 32.8 mW, 0.14 mW
   * - clock network
     - 33.9 mW
   * - SRAMs (their Liberty view and 5 mW each)
     - 79.3 mW
   * - worst static IR drop, ``VSS``
     - 0.068% (1.2 mV), against 3%
   * - worst static IR drop, ``VDD``
     - 0.04%, against 3%

The IR check feeds each net at its 80 met5 pin shapes as ideal supplies,
so these figures cover the drop inside the block only. The drop in your
grid up to those straps adds to it.

Clocks
------

Each clock has its own port on the north edge and its own tree inside the
block.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - functional period
     - shift period
     - relation
     - stops
     - setup uncertainty
   * - ``core_clk``
     - chip clock generator
     - 13.333 ns (75 MHz)
     - 40 ns
     - main clock
     - never
     - 0.4 ns
   * - ``axi_clk``
     - chip clock generator
     - 26.666 ns (37.5 MHz)
     - 40 ns
     - ``core_clk`` divided by two, rising edges aligned
     - never
     - 0.8 ns
   * - ``adc_clk``
     - ADC capture block
     - 13.888 ns (72 MHz), locked to ring RF
     - 40 ns
     - asynchronous
     - on RF lock loss
     - 0.4 ns
   * - ``link_clk``
     - link block
     - 16.0 ns (62.5 MHz)
     - 40 ns
     - asynchronous
     - on link loss
     - 0.5 ns

Every clock has 0.05 ns of hold uncertainty. You must supply ``axi_clk`` at
exactly half the frequency of ``core_clk`` with rising edges aligned at the
block's ports. The two trees inside the block are balanced against each
other, and paths between them are timed as synchronous, so a phase error
between the two ports eats directly into the setup and hold margin of the
host interface. ``adc_clk`` and ``link_clk`` have no relation to the
others and may stop at any phase, for any length (section Stop and
restart). Every path between them and the core goes through a synchronizer
or one of the two Gray-pointer FIFOs, so you need not align them with
anything. In scan shift all four clocks run at 25 MHz, each on its own
port, with ``scan_en`` and ``test_mode`` high.

The block's trees are built to at most 0.6 ns of skew and 3.5 ns of
insertion delay per clock at ss_100C_1v60 (the physical plan, section
Clocks). The figures below are the routed layout of the release run
(route 5), from ``scripts/check_clocks.tcl`` in ``make signoff``: the
flow's extraction at each corner, functional mode, every register and SRAM
clock pin. The latest arrival is the insertion delay, and the skew is the
latest less the earliest. Scan shift gives the same figures.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - clock pins
     - earliest (ns)
     - latest (ns)
     - skew (ns)
   * - ``core_clk``, ss_100C_1v60
     - 6,951
     - 3.480
     - 4.232
     - 0.752
   * - ``core_clk``, tt_025C_1v80
     - 6,951
     - 1.960
     - 2.470
     - 0.510
   * - ``core_clk``, ff_n40C_1v95
     - 6,951
     - 1.315
     - 1.701
     - 0.385
   * - ``axi_clk``, ss_100C_1v60
     - 107
     - 3.272
     - 3.362
     - 0.090
   * - ``axi_clk``, tt_025C_1v80
     - 107
     - 1.860
     - 1.923
     - 0.063
   * - ``axi_clk``, ff_n40C_1v95
     - 107
     - 1.272
     - 1.322
     - 0.050
   * - ``adc_clk``, ss_100C_1v60
     - 4,162
     - 2.793
     - 3.245
     - 0.452
   * - ``adc_clk``, tt_025C_1v80
     - 4,162
     - 1.626
     - 1.884
     - 0.258
   * - ``adc_clk``, ff_n40C_1v95
     - 4,162
     - 1.131
     - 1.306
     - 0.175
   * - ``link_clk``, ss_100C_1v60
     - 88
     - 2.758
     - 3.009
     - 0.251
   * - ``link_clk``, tt_025C_1v80
     - 88
     - 1.544
     - 1.739
     - 0.195
   * - ``link_clk``, ff_n40C_1v95
     - 88
     - 1.032
     - 1.204
     - 0.173

``core_clk`` misses both targets at ss: 4.232 ns of insertion and 0.752 ns
of skew, against 3.864 and 0.491 ns on placement parasitics in the tree
stage; its earliest pin is an SRAM clock pin (``u_history_c``). Timed
together with ``axi_clk``, whose tree is brought to the ``core_clk`` mean,
the skew is 0.960 ns at ss and 0.610 ns at tt. The other clocks meet both
targets at every corner. The timing models carry each clock's insertion
delay, so your timing of the interfaces includes it.

These figures and the views above are release 1.0's. The ECO stage of later
commits balances the core_clk tree by trims in front of its first nodes
and brings ``axi_clk`` to the ``core_clk`` mean: on closure run 4
(``runs/eco_3.rst``) ``scripts/check_clocks.tcl`` gives ``core_clk``
6.006 ns of insertion and 0.492 ns of skew at ss, ``axi_clk`` 5.725 ns of
insertion, and ``link_clk`` 0.855 ns of skew. That layout is not signed
off, and no views of it are released.

Resets
------

``rst_n`` is the chip reset, active low and asynchronous. In functional
mode it may change at any time, because each domain asserts its own reset
at once and releases it through its own synchronizer, on the second edge
of its own clock. Hold it low for at least 8 ``axi_clk`` cycles (214 ns)
with every clock that is running toggling. A domain whose clock is stopped
leaves reset two edges after its clock restarts. The adc and link domains
can also be reset alone through ``CONTROL`` (the specification, section
Resets). With ``test_mode`` high every domain reset follows ``rst_n``
directly, so the tester controls the reset release in shift, and the shift
constraints time ``rst_n`` against every clock.

In scan shift the tester must change ``rst_n`` only within 5 ns of a falling
edge of the 25 MHz test clocks, from 15 to 25 ns after their rising edge.
The reset flops check ``rst_n`` at the rising edges, so a change in this
window meets recovery before the next rising edge and removal after the
last one. The shift constraints give ``rst_n`` exactly this window against
each of the four test clocks, which they time in phase. The window counts
from the clock's mean arrival at the registers, not from the clock port, so
place the ``rst_n`` edges with the clock insertion delay allowed for
(section Clocks).

Host set-up
-----------

After ``rst_n`` the adc domain runs with an empty sine table, so its turns
are meaningless until it is loaded. Set ``CONTROL.ADC_RESET``, write the 512
table words and ``NCO_STEP``, then clear ``ADC_RESET``. Table and
``NCO_STEP`` writes with the adc domain running are refused with SLVERR.
Write ``PILOT_REF`` and ``CAL_SHIFT`` before setting ``CAL_ENABLE``: the
reset ``PILOT_REF`` of 0x100000 suits a pilot amplitude near ``2**20``.

Stop and restart
----------------

``adc_clk`` and ``link_clk`` may stop at any phase, held high or low, for
any length, and restart without a reset. A domain cannot see its own clock
stop, so the core watches both clocks (``STATUS`` bits 0 and 1) and counts
what each stop costs in two registers. ``GAPS`` counts the half-turn
entries that were dropped and the turns that were unclean, and
``LINK_DROPPED`` counts the turn words that never reached the link. No
register has to be written after a restart.

Stops of adc_clk
~~~~~~~~~~~~~~~~

When ``adc_clk`` stops, the adc domain freezes with its sample count, its
CIC state and any half-turn entry not yet written. The core finds the stop
in two ways (specification, section Half-turn entries). The clock monitor
reports a stop after six ``core_clk`` cycles without an ``adc_clk`` edge
and marks the first half-turn window that completes after it as unclean.
It always does so for a stop of 8 ``adc_clk`` cycles or more, never for 3
or fewer, and may or may not for 4 to 7. A stop also moves the sample count
against the turn marker, so the turn that it cuts fails its clean bit even
where the monitor misses the stop. A stop right after the last sample of a
half marks that half, because its window completes only with the next
sample.

Turn numbers count the turns that the sequencer pairs, not ring turns. They
stay consecutive through a stop, and the ring turns that the stop covers,
or whose halves it separates, leave neither a word nor a hole in the
numbering. Read ``GAPS`` or ``STATUS`` bit 0 when you need to know that
turns were lost. The words after a stop look as follows.

#. The turn that the stop cuts is unclean. Where the restart brings the
   next marker in at the wrong sample count, the turn after it is unclean
   too, or one half is dropped.
#. After the last unclean turn six more turns are settling, so a stop
   gives at least seven words in a row with the settling bit set (bit 43
   of the link word, bit 31 of ``HIST_Y``, and ``STATUS`` bit 5 for the
   newest turn), and more where the restart also leaves the following
   turns unclean.
#. The first word without the settling bit is the first turn whose CIC and
   FIR windows hold only samples taken after the restart. From this turn
   on, x and y equal the reference model's.

The x and y of a settling turn come from windows that still hold samples
from before the stop or a reset, so you must not use them. Calibration
skips settling turns, so the gains keep the values of the last clear turn
before the stop until the first clear turn after it, and ``GAIN_A`` to
``GAIN_D`` read those values throughout.

The raw pass-through has no memory of a stop. It carries whatever
``raw_in`` holds at each ``adc_clk`` edge, two edges late, and its valid
bit is low while the adc domain is in reset.

Stops of link_clk
~~~~~~~~~~~~~~~~~

When ``link_clk`` stops, ``link_valid`` and ``link_word`` keep the values
of its last edge, so a word on offer stays on offer and is taken only by
an edge after the restart. New turn words queue in the eight-word link
FIFO, which also holds the word on offer. Once the FIFO is full, every
further word is dropped and counted in ``LINK_DROPPED``. After the
restart the queued words are delivered in order, oldest first, and then
the words made once space came free. You therefore see up to eight older
words, followed by a step in the turn number as large as the number of
words dropped. A word is never torn or offered twice, and once the FIFO
has drained, the words delivered plus ``LINK_DROPPED`` equal ``TURN``.

When ``rst_n`` is released while ``link_clk`` is stopped, the link domain
stays in reset until the second ``link_clk`` edge after the restart, and
every word made in the meantime is counted as dropped. To discard the
queued words after a long stop, set ``CONTROL.LINK_RESET`` for at least 8
``core_clk`` cycles and clear it, before or after the restart. The reset
acts on the link side only at ``link_clk`` edges, so one set during the
stop waits for the restart. Words taken up to the third edge after the
restart are delivered, the rest of the queued words are counted as
dropped, and the link offers nothing until the reset is cleared.

What software does after a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Keep the turn number of a settling word, but take neither its position
  nor its amplitudes.
* Order words by turn number. After a ``link_clk`` stop the queued words
  arrive first, and the step in the turn number that follows them equals
  the rise of ``LINK_DROPPED``.
* Log a rise of ``GAPS`` as an ``adc_clk`` stop or an adc reset. The turn
  numbers alone do not show the lost ring turns.
* Reload nothing. The sine table, ``NCO_STEP``, the coefficients and the
  gains survive both stops, and only an adc reset through
  ``CONTROL.ADC_RESET`` is needed to change the table (section Host
  set-up).

Measured stops
~~~~~~~~~~~~~~

The testbench plays the two stop cases of the verification description
(section Scenarios). ``adc_stops`` holds 22 stops of 8 to 1,500
``adc_clk`` cycles and ``short_stops`` 14 stops of 1 to 3 cycles, after
sample counts from 0 to 63, and each run holds the stopped clock high or
low at random. During
``adc_stops`` the testbench also stops ``link_clk`` 24 times, every fourth
time for 10.5 to 13.5 us so that the FIFO fills, with ``link_ready``
toggling. It compares every word with the model (the turn number and the
flags of each word, and the whole word of each clear turn), checks the
counters at the end, and reads the gains throughout every stop.

``scripts/stop_runs.sh`` builds the testbench inside a monitor
(``tests/stops/stop_monitor.sv``) that prints every stop, restart and
delivered word, runs ``test=stops``, ``test=stops +seed=2``, ``test=resets``
and ``test=link``, and gives each log of a stop run to
``scripts/stop_report.py``, which prints one row per stop. The report fails
where a word differs from the model, where a turn is delivered twice, out
of order or while ``link_clk`` is stopped, or where the missing turns do
not add up to ``LINK_DROPPED``. Its figures for ``adc_clk`` stops on the
RTL (``scripts/stop_runs.sh rtl``, under a second for each run) follow,
one row for each case in each run. The report also compares the x and y
of each settling word on the link with the model, and all of them (151
and 100 in each run) were equal.

.. list-table::
   :header-rows: 1

   * - run, case
     - stops
     - settling words per stop
     - first clear turn after the restart
     - counters at the end
   * - RTL, ``test=stops``, ``adc_stops``
     - 22, 125.7 ns to 20.8 us, 8 held high
     - 7 or 8 (151 delivered, the rest dropped by link stops)
     - closes 7.0 to 8.9 ring turns after it, delivered 8.5 to 17.4 us
       after it
     - ``TURN`` 219, 203 delivered, ``LINK_DROPPED`` 16, ``GAPS`` 48,
       and 1,144 gain reads, each equal to the held value
   * - RTL, ``test=stops``, ``short_stops``
     - 14, 27.8 to 55.6 ns, 7 held high
     - 7 or 8 (100 delivered)
     - 8.1 to 9.0 ring turns, 9.0 to 9.8 us
     - ``TURN`` 138, 138 delivered, ``LINK_DROPPED`` 0, ``GAPS`` 32
   * - RTL, ``test=stops +seed=2``, ``adc_stops``
     - 22, 125.7 ns to 20.8 us, 11 held high
     - 7 or 8 (151 delivered)
     - 7.0 to 8.9 ring turns, 8.5 to 16.0 us
     - ``TURN`` 219, 203 delivered, ``LINK_DROPPED`` 16, ``GAPS`` 48,
       and 1,145 gain reads, each equal to the held value
   * - RTL, ``test=stops +seed=2``, ``short_stops``
     - 14, 27.8 to 55.6 ns, 7 held high
     - 7 or 8 (100 delivered)
     - 8.1 to 9.0 ring turns, 9.1 to 9.8 us
     - ``TURN`` 138, 138 delivered, ``LINK_DROPPED`` 0, ``GAPS`` 32

The delivery times of ``adc_stops`` include the link stops and the
toggling ``link_ready``, which is why they spread further than those of
``short_stops``. The report places each dropped word in time by the
closing times of the delivered turns around it. The ``link_clk`` stops and
the link runs gave these figures.

.. list-table::
   :header-rows: 1

   * - run
     - stops
     - queued at the restart
     - dropped
   * - RTL, ``test=stops``
     - 24, 161.8 ns to 13.0 us, 10 held high
     - 8 after five of the six long stops, 0 after the one that fell
       within the 1,500-cycle ``adc_clk`` stop
     - 16, equal to ``LINK_DROPPED``, 15 of them made during stops and 1
       just after a restart, before the FIFO had room
   * - RTL, ``test=stops +seed=2``
     - 24, 189.5 ns to 13.3 us, 11 held high
     - 8 after four long stops, 6 and 0 after the two that ``adc_clk``
       stops overlapped
     - 16, equal to ``LINK_DROPPED``, 13 made during stops and 3 just
       after restarts
   * - RTL, ``test=link``, ``rst_n`` released with ``link_clk`` stopped
     - 1
     - none, the link domain being in reset
     - 108 of 108 turns, and none delivered after the restart
   * - RTL, ``test=link``, ``LINK_RESET`` with the FIFO full
     - 1
     - 8, of which 1 was delivered at the restart and 7 counted as dropped
       by the reset
     - 14 during the stop and 7 by the reset, none delivered after the
       reset

The adc resets during stops (``test=resets``, case ``adc_resets``, 10
resets) ended with ``TURN`` 121, 121 delivered and ``GAPS`` 21, and the
sweep of 12 adc resets over entry transfers, the last held for 1.5 us,
left 38 clear words, each equal to the model's word for the same ring
turn.

On the netlists
~~~~~~~~~~~~~~~

The sign-off command's ``gatesim`` check runs every testbench run, the two
stop runs among them, on the synthesized and on the final netlist from
three random start states and from all ones. It reports one item per run
and netlist (``final/test=stops`` and ``final/test=stops,seed=2`` for the
stop runs on the final netlist), passed or failed, and prints no stop
figures. For the figures, run ``scripts/stop_runs.sh NETLIST``. It maps
every cell to its function in the kit's Liberty with Yosys, keeps the
project's models of the clock gate and the SRAMs, and runs in Verilator
from a random start state. The kit's Verilog cell models cannot be used there, because
Verilator lets a flip-flop's new value pass through the next flip-flop on
the same edge, and Icarus Verilog 13 cannot build the testbench.

.. list-table::
   :header-rows: 1

   * - netlist and run
     - command
     - result
   * - synthesized netlist, ``test=stops``, ``test=stops +seed=2``,
       ``test=resets``, ``test=link``
     - ``scripts/stop_runs.sh build/bpm/results/sky130hd/bpm/base/1_2_yosys.v``
     - all four runs pass, and every figure of every stop equals the RTL's
       in the tables above. The build took 276 s and each run 3 to 6 s
       (netlist synthesized from commit ``1843307``).
   * - final netlist, the same runs
     - ``scripts/stop_runs.sh build/bpm/results/sky130hd/bpm/base/6_final.v``
     - all four runs pass, and every figure of every stop equals the RTL's
       (the two reports compared line by line with those of
       ``scripts/stop_runs.sh rtl``). The build took 418 s and each run 3
       to 8 s (route 5, the release run, commit ``6325773``).
   * - final netlist, ``gatesim`` items ``final/test=stops``,
       ``final/test=stops,seed=2``, ``final/test=resets`` and
       ``final/test=link``
     - ``make signoff``
     - pass: gatesim passed 20 of 20 items on both netlists in the release
       run

Scan test
---------

Every flip-flop is a scan flop, and the block has eight scan chains. Each
chain stays within one clock domain and runs from ``scan_in[i]`` to
``scan_out[i]`` on its own clock. The chains are stitched along the
placement after global placement, so the order of the flops changes with
each placement and must be taken from the delivered netlist. No chain ends
on the first stage of a synchronizer. The lengths below are those of the
stitching of placement 6 (its placement log).

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0
     - ``core_clk``
     - 1,734
   * - 1
     - ``core_clk``
     - 1,734
   * - 2
     - ``core_clk``
     - 1,733
   * - 3
     - ``core_clk``
     - 1,733
   * - 4
     - ``adc_clk``
     - 2,081
   * - 5
     - ``adc_clk``
     - 2,080
   * - 6
     - ``axi_clk``
     - 107
   * - 7
     - ``link_clk``
     - 88

The longest chain, 2,081 flops, sets the shift time at 83 us per load at
25 MHz (run record Scan chains).

Two inputs control the test logic. Both must be held at 0 in functional
mode, where the constraints fix them at 0 by case analysis.

.. list-table::
   :header-rows: 1

   * - input
     - when high
   * - ``scan_en``
     - every scan flop takes its scan input, and the four clock gates pass
       their clock, so every register shifts
   * - ``test_mode``
     - the reset synchronizers are bypassed, so every reset flop follows
       ``rst_n`` directly, and ``ADC_RESET`` and ``LINK_RESET`` have no
       effect, so shifting the register file never clears a domain
       (review R3)

In shift both are high and all four clocks run at 25 MHz (40 ns), each on
its own port. The scan ports are timed on their chain's clock (section
Pins). The shift constraints are the only test constraints. No mode has ``scan_en`` low
with ``test_mode`` high, so the capture cycle of a scan test is not timed
by the block's constraints.

``scripts/scan_shift.sh`` simulates a load and unload of every chain on the
routed database, with a pattern that walks a 1 through the soft reset
bits. It passed on route 1 (sign-off record, run 2) and has not been run on
the current placement.

SRAM macros
-----------

The nine SRAMs are the kit's macros, seven ``sky130_sram_2kbyte_1rw1r_32x512_8``
(the sine table and the six history memories) and two
``sky130_sram_1kbyte_1rw1r_32x256_8`` (the FIR delay lines). Their layouts
are merged into ``bpm.gds``. Four things about them matter to you.

* The macros have a typical Liberty view only (1.8 V, 25 C). The flow, the
  sign-off and the timing models use it at every corner, and the block's
  constraints derate the SRAM cell delays by 10% (0.90 early, 1.10 late).
  Every figure that involves an SRAM is therefore an estimate, and a
  timing model whose port paths pass an SRAM says so in its comment.
* The kit's view limits every SRAM input to a slew of 0.04 ns, which no
  sky130_fd_sc_hd driver meets at ss_100C_1v60. The flow's copy of the view
  (``build/bpm/views/``, made by the Makefile) drops that limit, and the
  constraints hold every pin of the block, SRAM pins included, to 0.75 ns.
  The sign-off configuration records this with its reason. If you time the
  block flat with the kit's own view, expect a slew violation at every
  SRAM input.
* The kit's LEF gives the SRAM pins no gate area, so an antenna check
  would not see the nets into them. The flow's copy of the LEF adds
  ``ANTENNAGATEAREA 0.06`` (um2) to every input pin. The Makefile gives the
  basis. The kit's SPICE netlists show 0.60 um2 of gate on each data,
  address and control pin and 0.222 um2 on each clock pin, so 0.06 is
  below both and the antenna ratios come out high.
* Read data follows the falling edge of the SRAM clock, so a read leaves
  half a cycle. Every read port is registered directly, with no logic
  before the first flip-flop, and the SRAM clock pins are balanced with
  the registers that drive them. The physical plan (section Budgets)
  derives about 4.5 ns for the read path, an estimate on the typical view.

Every SRAM input is driven from a flip-flop without reset, so a reset never
moves a macro pin between clock edges (the specification, section Resets).
The sign-off DRC and LVS treat the SRAMs as black boxes and do not check
density, so your chip-level DRC and LVS must cover the macro layouts.

Open items
----------

The block is not signed off. Release 1.0, ``make signoff`` on a clean
checkout of commit ``6325773`` (the run record Release 1.0 run), ended
``SIGNOFF FAIL``: 23 checks passed, DRC and LVS among them, and the rtl
check failed only on a pending row that its passing proof had made stale
(removed since). Every open item stands in ``signoff/pending`` with its
figure; all figures are from route 5, the release run's layout.

.. list-table::
   :header-rows: 1

   * - item
     - figure on route 5
   * - hold
     - -0.082 ns at ss_100C_1v60 (6 endpoints), -0.127 ns at tt_025C_1v80
       (8), -0.102 ns at ff_n40C_1v95 (12), all inside ``u_cordic``
       (``tag_q``); setup, recovery and removal pass in both modes
   * - slew and capacitance
     - 346 pins over the 0.75 ns slew limit at ss (worst 1.282 ns, in the
       position unit's multipliers), none at tt or ff; 10, 7 and 2 SRAM
       ``dout1`` pins over their 27.56 fF limit at ss, tt and ff
   * - antennas
     - 97 nets
   * - clocks, sign-off command
     - 20 of 11,290 clock pins over 150 ps of slew at tt (worst 155.25 ps)
   * - clock targets, ``scripts/check_clocks.tcl``
     - insertion delay over 3.5 ns on ``core_clk`` and ``adc_clk`` (section
       Clocks)
   * - four-state run on the final netlist
     - 10 unknowns in 5,185 checks: a control output at four instants
       while the sine table loads, and the low bits of six link words; the
       cause is not found yet. The RTL run passes, and the sign-off's
       gate-level runs pass
   * - run record
     - ``runs/signoff.csv`` is written only by a run that passes

The ECO stage's later repair (commit ``c88fa29``), run on the same layout,
cleared every hold miss and all but 2 antenna nets with no routing marker,
but left 380 pins over slew at ss, and the stage's rule dropped it; that
layout is not delivered. Every hold miss is inside the block, so none
reaches your side of an interface.
