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
