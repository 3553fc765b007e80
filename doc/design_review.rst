Design review
=============

The plan was reviewed against the statement of work before design work
started, by reviewers who had no part in it. A second set of cases came from
a later reading of the plan and the requirements. Each case below was worked
through the plan, and the table keeps the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Bench runs
are named by their plusargs (``doc/verification.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - adc_clk stops at sample 40 and the marker returns at count 50. The
       sequencer paired halves of different turns, so every later turn was
       half a turn late and on the wrong decimation phase. An adc reset
       after a first half did the same.
     - high
     - Entries carry their half index, the sequencer pairs only the two
       halves of one turn, drops an unpaired half as a gap and clears its
       held half with every FIFO flush.
     - ``test=stops`` (short_stops case: restart with the marker at counts
       32 to 62), ``test=resets`` (adc_resets case: adc reset after a first
       half)
   * - DR-2
     - The chip reset is released while link_clk is stopped for 100 turns.
       100 words were lost with the drop counter at 0. A link reset during
       a stop also discarded queued words uncounted.
     - high
     - Every undelivered word is counted: refused for a full FIFO or a link
       side in reset, or discarded by a flush.
     - ``test=link`` (reset release with link_clk stopped for 100 turns,
       link reset with a full FIFO during a stop)
   * - DR-3
     - In scan shift the soft reset bits, shifted through the core chain,
       cleared the adc and link synchronizers and corrupted those chains.
     - medium
     - The soft reset bits are gated off by ``test_mode`` and the
       synchronizers' clear is ``rst_n`` alone in shift.
     - ``test=link`` (``ADC_RESET`` and ``LINK_RESET`` have no effect with
       ``test_mode`` high); ``scripts/scan_shift.sh`` on the routed
       database of route 1 (8 chains, the R3 walk unloads unchanged)
   * - DR-4
     - A host write of a table word while the NCO reads it on the
       asynchronous adc_clk gives an unspecified LO sample.
     - medium
     - Table and ``NCO_STEP`` writes are refused (SLVERR) unless the adc
       domain is in reset, as seen through a synchronizer.
     - ``test=registers`` (table write with the adc domain running)
   * - DR-5
     - CIC integrators without reset stay unknown in four-state
       simulation, and gains without reset keep a power-up value.
     - high
     - Integrators, combs and calibration integrators are reset, gains
       reset to unity, and turns after any reset settle.
     - ``scripts/four_state.sh`` on RTL; on the routed netlist of route 1
       every functional output is known after reset but ``scan_out`` is
       not (listed open in ``signoff/pending``),
       ``test=calibration`` (cal_off case, unity gains)
   * - DR-6
     - Calibration integrated the error against the raw pilot amplitude,
       so a 2% channel error ramped the gain until it clipped.
     - medium
     - The error is formed from the gained pilot amplitude, so the loop
       closes.
     - ``test=calibration`` (calibration case, 2% step on channel B)
   * - DR-7
     - SRAMs have signal pins on all four edges. A macro flush with the core
       edge buries one port.
     - medium
     - No macro is closer than 40 um to the core edge or 60 um to another,
       and each faces its busiest pins to its logic.
     - CI floorplan check, global routing with no unconnected macro pin
   * - DR-8
     - The outline sized from cell area alone came out near 47.6%
       utilization against 45%.
     - medium
     - The core is sized from the scan-inserted, tapped placement and the
       final utilization is reported beside it.
     - CI floorplan check, utilization after the flow
   * - DR-9
     - Only the first synchronizer stage was exempt from recovery. The
       second stage's reset pin, driven from the core soft reset bit,
       missed recovery by about 0.38 ns.
     - medium
     - The asynchronous assertion inputs of every ``reset_sync`` stage are
       bounded by ``set_max_delay -ignore_clock_latency`` with
       ``set_false_path -hold``, and recovery and removal are timed from
       each ``reset_sync`` output to every reset flop.
     - signoff timing in both modes, CI check for unconstrained endpoints

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - A short adc_clk stop that hides a turn marker let a corrupted turn
       through as clean: both halves were written, and only a later turn
       was flagged.
     - high
     - The half-1 entry is clean only if the sample after count 63 carries
       the marker, so the closing turn is marked and calibration skips it.
     - ``test=stops`` (short_stops case: two-edge stops before a marker)
   * - SR-2
     - Gains switched at the sequencer's turn start split one turn between
       old and new gains.
     - medium
     - Gains and polynomial coefficients are taken when a turn's first
       amplitude reaches the position unit, and turn T uses the gains
       from turns up to T - 1. ``POLY_TURN`` reports the boundary.
     - ``test=stops`` (calibration running, every turn against the model),
       ``test=long`` (``POLY_TURN`` and ``COEF_TURN`` past turn 2048)
   * - SR-3
     - A link reset lost the word waiting in the output register
       uncounted, or counted a word delivered just before the reset.
     - medium
     - The read pointer moves only on acceptance. A link reset first holds
       the link side in reset, waits for the pointer to reach the core,
       counts the queued words and then empties the FIFO.
     - ``test=link`` and ``test=resets`` (link reset swept around a word
       offer and acceptance, delivered plus dropped equals produced)
   * - SR-4
     - The history was overwritten while the host read it, so a record
       could mix turns with no error shown.
     - medium
     - ``CONTROL.HIST_FREEZE`` stops the writes between records and
       ``HIST_LAST`` gives the newest record. Every word carries bits of
       its turn number.
     - ``test=workload`` (history read back after freeze)
   * - SR-5
     - An asynchronous reset of the NCO's phase moved the table address
       inside the macro's setup window.
     - medium
     - The table address comes from a flip-flop without reset, one stage
       after the accumulator, and the select is constant. Every SRAM pin
       is driven from flops without asynchronous reset.
     - ``scripts/check_sram_drivers.tcl`` (every SRAM input pin traced to
       a flip-flop without reset or a constant)
   * - SR-6
     - Recovery and removal in shift had no clocked start point, since
       ``rst_n`` had no input delay.
     - medium
     - The shift SDC gives ``rst_n`` input delays against every clock, so
       the port is timed to every reset flop.
     - signoff timing in shift mode

Closure review
--------------

The first full pass to a routed layout (route 1, sign-off run 2) was read
against the sign-off report and the plan's clock targets. Each finding
below is a case where that layout missed a target or where the flow would
not repeat, with the fix and the run that measures it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - core_clk had 1.269 ns of skew and 4.660 ns of insertion delay at ss
       (targets 0.6 and 3.5 ns), six or seven clkbuf_16 stages below the
       root, with clock gates and SRAM buffers high in the tree; axi_clk
       followed the core mean to 3.747 ns.
     - high
     - The project's own trees for core_clk, axi_clk and link_clk
       (``flow/cts_tree.tcl``): four clkbuf_16 stages below the root, each
       driver at the centre of a bounded load, gates driving their own
       buffer, SRAM pins on short branches. Skew is met on placement
       parasitics; insertion is still about 0.4 ns over on core_clk. On
       route 5's routed layout (release run) core_clk has 4.232 ns of
       insertion and 0.752 ns of skew at ss, and misses both; axi_clk,
       adc_clk and link_clk meet both at every corner. The root drives
       0.64 pF at 1.11 ns of slew (the tree lets a clkbuf_16 drive
       1.5 mm); the ECO's repeaters there took the sign-off mean insertion
       to 4.142 ns, but their uneven use on one trunk put three core_clk
       port registers over 0.5 ns from the mean (closure run 2). The ECO
       now brings the tree's 14 first nodes to the latest one and axi_clk
       to the core_clk mean by ``clkbuf_16`` trims in every round
       (``runs/eco_3.rst``); that balances the port registers and the
       axi_clk to core_clk paths, and raises the core_clk mean insertion
       to about 5.8 ns at ss (closure run 4), further over 3.5 ns. Route
       7, the current RTL's layout, as routed has 3.844 ns of insertion
       and 0.712 ns of skew at ss, and after the ECO stage's three rounds
       5.038 ns and 0.456 ns (``runs/route_7.rst``, runs A and B). Open.
     - ``runs/clock_tree_2.rst``, ``runs/release_1.rst``,
       ``runs/eco_3.rst``, ``runs/route_7.rst``; ``scripts/check_clocks.tcl``
       in the sign-off run
   * - C2
     - The link_clk port registers sat 0.552 ns from their mean (limit
       0.5 ns) and ten clock pins had over 150 ps of slew at tt.
     - high
     - One tap for each group of link_clk registers, the groups cut at
       gaps over 300 um, on a trunk buffer at the middle of their span
       (route 4's single tap had 1.17 ns of slew at its far leaves), and
       every clock pin held to 150 ps at tt by splitting its driver's load
       (``flow/cts_balance.tcl``). The tree stage judges tt from ss on
       placement parasitics, and route 5 had 20 pins at up to 155.25 ps
       behind one leaf; the ECO stage splits such a leaf on the extracted
       parasitics (``flow/eco_clocks.tcl``), and closure run 2 has none
       over (worst 135.4 ps). Closure run 4 has none over either, but one
       link_clk port register, ``u_link_monitor/toggle_q``, 0.520 ns from
       the link_clk mean at ss: the ECO's balance trims core_clk and
       axi_clk only (``runs/eco_3.rst``). The balance now trims the
       link_clk leaves too. Route 7 as routed, with no ECO round, passes
       the sign-off clocks check: every port register within 0.5 ns of
       its clock's mean and no clock pin over 150 ps at tt
       (``runs/route_7.rst``); so does route 7 after the ECO stage's
       three rounds, whose link_clk balance took no trim (run B). Fixed.
     - ``runs/clock_tree_2.rst``, ``runs/clock_tree_3.rst``,
       ``runs/eco_2.rst``, ``runs/eco_3.rst``, ``runs/route_7.rst``;
       sign-off clocks check
   * - C3
     - The worst setup path (-1.184 ns) was the link FIFO full flag into 64
       storage enables on one buf_4 over a 0.38 pF wire, which no repair
       saw after placement.
     - high
     - The flow's repair on global-route parasitics is on, followed by one
       more repair with ``scan_en`` and ``test_mode`` freed from their
       case analysis, since repair skips nets held constant.
     - ``runs/route_2.rst`` (trial A, +0.033 ns), ``runs/route_3.rst``
       (no setup miss after the repair)
   * - C4
     - Global routing put 45% of the wire on met1 and 3% on met4, detailed
       routing started from 70,131 violations, and 677 nets broke the
       antenna rules.
     - medium
     - met1 and met2 held back by 0.4 and 0.3, clock nets on met3 and
       met4, one round of antenna repair after detailed routing, and up to
       four more in the ECO stage. Route 5 (release run): 60,057
       violations to none in 13 iterations, 97 antenna nets after the
       route stage; the ECO round took them to 2 but was dropped by its
       rule, which counts no antenna net.
     - ``runs/route_2.rst``, ``runs/route_3.rst``,
       ``runs/release_1.rst``
   * - C5
     - 779 slew and 68 capacitance misses at ss, worst at the SRAM data
       inputs, because their reset-free driver flops sat far from the
       macro pins.
     - high
     - Flops that drive one SRAM are placed beside its pins before the
       repair after global placement (``flow/prepare_repair.tcl``), in rows
       16 um or more from the pin edge. An edge that faces another macro
       within 150 um keeps its flops where the placer put them, because
       route 3 stalled in the channel where two such rows met.
     - ``runs/place_6.rst``, ``runs/route_3.rst``, ``runs/route_4.rst``;
       sign-off electrical check
   * - C6
     - Removal in shift failed by 0.896 ns from ``rst_n`` to 28 AXI
       registers, because ``rst_n`` could change at the clock edge.
     - high
     - The tester changes ``rst_n`` only within 5 ns of the falling edge
       of the 25 MHz test clocks; the shift SDC and the sign-off
       configuration give it that window (integration notes, section
       Resets).
     - sign-off timing in shift mode (recovery and removal)
   * - C7
     - 88 RTL registers that synthesis merged with an equal one left
       ``s_axi_rresp[1]``, 204 registers and 52 SRAM inputs different in
       the random-start equivalence runs.
     - medium
     - The duplicate registers are removed from the RTL. ``s_axi_rresp[1]``
       differed because the RTL kept a register for it that always
       equalled bit 0, with a random start value of its own. The release
       run's rtl check passes on every item but the stale pending row,
       with 154 of 34,565 compare points on random cycles only.
     - sign-off rtl check, release run (``runs/release_1.rst``)
   * - C8
     - On the routed netlist ``scan_out`` was unknown after reset in five
       of eight chains, whose last flops have no reset.
     - medium
     - Every chain ends on a flop with a reset that is not a synchronizer
       stage (``flow/scan_stitch.tcl``). On route 5's final netlist the
       run then failed with 10 unknowns, from two causes that are not in
       the design: a zero-delay race between the delay-line SRAM's clock
       pin, eight cells down the tree, and the flops that drive its pins,
       and ``scan_out[4]`` showing a CIC integrator that holds the unloaded
       sine table's X until the adc soft reset. The check now gives flops
       1 ns from clock to output and checks ``scan_out`` from that reset
       on; route 5's netlist passes with 0 unknowns in 5,192 checks.
     - ``scripts/four_state.sh`` on the routed netlist
       (``runs/four_state_1.rst``)
   * - C9
     - Hold missed by 0.070 ns at ff and 0.106 ns at tt after the tree.
     - medium
     - Hold repair after the tree and on global routes at ss and ff, and a
       scripted ECO stage on the routed database with extracted
       parasitics at all three corners (``make eco``, between routing
       and finishing), which also repairs the test inputs' nets and
       antennas. Its trials on route 4 took 584 slew and 46 capacitance
       misses and 56 hold endpoints in one round, routed clean, and left
       20 antenna nets. With clock repeaters, driver upsizing on the
       extracted parasitics and two rounds, closure run 2 took route 5
       from 97 antenna nets to 0 and from 346 slew pins to 13, but ended
       with 126 new hold endpoints from its own clock edits. With clock
       edits in the first round only, closure run 3 left one hold
       endpoint (-0.234 ns at tt, axi_clk to core_clk), 7 slew pins and
       one capacitance pin at sign-off. With the trees balanced in every
       round, SRAM outputs buffered and three rounds, closure run 4's ECO
       left one hold endpoint at ff (-0.007 ns), 7 slew pins at ss and no
       capacitance pin on its own extraction (``runs/eco_3.rst``). Route
       7 as routed meets setup and hold at every corner in the sign-off
       timing, and has 384 slew pins at ss, 7 SRAM output pins over
       capacitance and 92 antenna nets, with no ECO round run; after the
       ECO stage's three rounds it meets setup and hold, has no antenna
       net and no capacitance pin over, and 17 slew pins at ss
       (``runs/route_7.rst``, runs A and B). Open.
     - ``runs/route_3.rst``, ``runs/eco_1.rst``, ``runs/eco_2.rst``,
       ``runs/eco_3.rst``, ``runs/route_7.rst``; sign-off timing
   * - C10
     - CI took about 110 minutes, and global placement 95, because
       ``scan_en`` reached the placer as one net of 11,290 pins.
     - medium
     - The ``scan_en`` tree is built at stitching, and CI stops after
       placement with global placement not timing-driven.
     - ``runs/place_6.rst`` (47 minutes), CI (about 25 minutes)
   * - C11
     - The ``adc_clk`` port was moved in the tree stage, after placement
       had used another position, and ``make final`` streamed the GDS on
       every call.
     - low
     - The port is placed with the other pins; the GDS depends on the
       final DEF and the SRAM views.
     - ``runs/place_6.rst``
   * - C12
     - The ANTENNAGATEAREA of 0.06 um2 added to the SRAM pins had no
       stated basis.
     - low
     - The Makefile gives it: the kit's netlists show 0.60 um2 of gate on
       each data and control pin and 0.222 um2 on each clock pin, so 0.06
       is stricter than both.
     - ``Makefile`` (views)
