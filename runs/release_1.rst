Release 1.0 run
===============

``make signoff`` once, end to end, on a clean clone of commit ``6325773``
with an empty ``build/`` and an empty ``HOME``, on 4 threads for
placement and the trees and 12 for routing, the ECO stage and sign-off
(the Makefile's defaults), from 06:44:56 UTC. Its layout is route 5:
placement 6's flow with the trees of ``clock_tree_3.rst`` trial 3. The
run shared the machine with the ECO trials of ``eco_1.rst``, CI and, from
the ECO stage on, the closure run below, so its stage times are longer
than on an idle machine; global placement took 71 minutes against 47 in
``place_6.rst``.

Stage times
-----------

From each stage's log (``build/bpm/logs``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis (1_1, 1_2, 1_synth)
     - 1 min 56 s
   * - floorplan, macros, taps, grid (2_1 to 2_4)
     - 2 min 43 s
   * - global placement without and with I/O (3_1, 3_2)
     - 2 min 36 s
   * - global placement, timing-driven (3_3)
     - 70 min 41 s
   * - repair and detailed placement (3_4, 3_5)
     - 9 min 15 s
   * - clock trees (4_1)
     - 14 min 38 s
   * - global routing with repair (5_1)
     - 28 min 24 s
   * - detailed routing and one antenna round (5_2, 5_3)
     - 37 min 25 s
   * - ECO stage, round 0 and round 1
     - 37 min (round 0 250 s, round 1 1,990 s)
   * - finishing and GDS (6_1, 6_report, GDS)
     - about 8 min (6_report 6 min 40 s, GDS 17 s)
   * - sign-off command and own checks (``scripts/signoff_all.sh``)
     - sign-off command 2,458 s; own checks in the table below

Route 5
-------

- Trees: as trial 3 of ``clock_tree_3.rst`` (the same database), core_clk
  3.373 to 3.864 ns, axi_clk 3.540 to 3.630, link_clk 2.288 to 2.498,
  adc_clk 3.093 to 3.569 ns at ss on placement parasitics; worst setup
  +1.949 ns at ss and hold +0.031 ns at ff after the stage's repair.
- Global routing: repair on global routes took 208 slew and 65 capacitance
  misses (291 buffers) and found no setup miss; the hold repair left some
  endpoints within its margin (RSZ-0064); the test inputs' repair left 123
  slew and capacitance misses on global-route estimates. 58 tracks over in
  gcells with capacity (bound 700) and 355 in gcells without.
- Detailed routing: 60,057 violations to none in 13 iterations; the
  antenna round inserted 2,731 diodes, and routing went from 17,560 to
  none in 7 more; 97 antenna nets left.
- ECO stage, round 0 (the routed layout, extracted): no setup miss; hold
  -0.082 ns at ss, -0.127 at tt, -0.102 at ff (12 endpoints); 346 pins
  over slew at ss and none at tt or ff; 10, 7 and 2 over capacitance.
- ECO round 1 (the release's ECO scripts, before the fixes of
  ``eco_1.rst`` trials 5 and 6): repair on the SPEF with wire-load models
  for its own nets, 169 buffers and 29 hold buffers; extracted it had
  setup -1.490 ns at ss (112 endpoints), 761, 307 and 237 pins over slew,
  and 19 antenna nets, so the stage dropped it and handed route 5 on as
  routed.

Sign-off command
----------------

``signoff run signoff/bpm.toml -j 12`` (sign-off run 4) took 2,458 s and
ended ``SIGNOFF FAIL bpm (not signed off): 23 passed; failed: rtl; open:
antenna, slack, clocks, electrical, record``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, bench, size, coverage, structure, equiv, mutants, gatesim,
       crossings, placement, grid, power, macros, parasitics, corners, ir,
       exceptions, constrained, sdc, lvs, routing, drc, goals
     - pass. Bench 16 of 16, latency 140 and interval 66 core cycles;
       113,722 of 230,000 planned cells; gatesim 20 of 20 on both
       netlists; mutants 2 of 2 items (survivors 90, in the register
       file's read reply, and 108, in the divider's busy flag, listed);
       power 162.22 mW; DRC and LVS with the SRAMs as black boxes, density
       not checked
   * - rtl
     - 7 of 8 items; the eighth fails only because ``signoff/pending``
       still had a row for it ("nothing fails under the pending row
       bpm:rtl: remove the row"). The proof of the final netlist against
       the RTL now passes, with 154 of 34,565 compare points resting on
       20,000 random cycles (the mixer products), so it is not a full
       proof. The row is removed (C7)
   * - antenna
     - open, 97 nets (worst ratio 6,080 against 5,582 on a scan input of
       ``u_cordic/y_q``)
   * - slack
     - open, 42 of 48 items: hold -0.082 ns at ss (6 endpoints), -0.127
       at tt (8), -0.102 at ff (12), in both modes, all on
       ``u_cordic/tag_q``; setup met everywhere, +1.208 ns at ss
   * - electrical
     - open, 11 of 19 items: 346 pins over 0.75 ns of slew at ss in both
       modes (worst 1.282 ns in ``u_position/u_gain_multiply``), 10, 7 and
       2 SRAM ``dout1`` pins over 27.56 fF at ss, tt and ff
   * - clocks
     - open, 26 of 28 items: 20 of 11,290 clock pins over 150 ps of slew at
       tt (worst 155.25 ps, ``u_fir_engine/u_beam_i/carried_q[13]``); the
       link_clk port registers and their slew pass
   * - record
     - open: written only by a run that passes

The ECO stage's round 0 on the flow's own extraction counted the same 346
slew pins, the same capacitance pins and the same hold figures as the
sign-off command.

Own checks
----------

``scripts/signoff_all.sh`` runs them after the sign-off command, each on
whatever the one before left, with a log each in
``build/signoff/steps/``:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - eco (the ECO stage's record)
     - pass, 0 s: round 0, 377 misses; round 1, 1,473 misses, dropped;
       no failed round
   * - scan-shift (``scripts/scan_shift.sh`` on ``6_final.odb``)
     - pass, 278 s
   * - four-state-rtl
     - pass, 2 s: 5,185 checks, 0 unknown
   * - four-state-netlist (``6_final.v``)
     - FAIL, 221 s: 10 unknowns in 5,185 checks. A control output
       (``link_valid``, the AXI handshakes and responses, ``raw_out[65]``
       or ``scan_out``, reduced together) is unknown at 513, 527, 540 and
       553 us while the sine table loads, and the low bits of six link
       words from 64.95 ms on. The cause is not found; the RTL run passes,
       and the sign-off's gate-level runs (two-state, random starts) pass
       20 of 20
   * - stop-runs-netlist
     - pass, 478 s: 4 runs and 2 reports, 0 failed; every stop figure
       equals that of ``scripts/stop_runs.sh rtl`` (the reports compared
       line by line)
   * - sram-drivers
     - pass, 9 s
   * - clocks (``scripts/check_clocks.tcl``)
     - FAIL, 100 s, in 4 of 6 sessions: core_clk 4.232 ns of insertion
       and 0.752 ns of skew at ss (both modes), core_clk with axi_clk 0.960
       ns of skew at ss and 0.610 ns at tt; adc_clk (3.245 / 0.452 ns at
       ss), axi_clk (3.362 / 0.090) and link_clk (3.009 / 0.251) meet both
       targets at every corner
   * - floorplan
     - pass, 14 s
   * - handoff
     - pass, 353 s: GDS, abstract, both netlists, a timing model and SPEF
       for each corner, each corner in a session of its own, with the
       sign-off run's parasitics; no port path passes an SRAM
   * - check-views
     - pass, 224 s: 1,168 arcs a corner compared with the flat run within
       20 ps + 2%; largest differences 59.4, 36.2 and 26.3 ps at ss, tt
       and ff, each on the output arc of ``raw_out[12]``

``scripts/signoff_all.sh`` ended with 3 of 12 steps failed (signoff,
four-state-netlist, clocks), and ``make signoff`` exited with status 2
after 16,900 s, at 11:26:36 UTC.

Closure run: the release's layout with the later ECO scripts
-------------------------------------------------------------

A clone of commit ``c88fa29`` took the release run's build up to routing
(the same content, so ``make signoff`` there began at the ECO stage) and ran
the ECO stage of ``eco_1.rst`` trial 6 on route 5, at low priority beside
the release run. Round 1 took 3,259 s: 120 cells added (hold buffers and
repair), 223 resized, 808 nets touched, 2,784 routed again, no router
marker, and four antenna rounds took 107 nets to 2. Extracted, it had no
setup or hold miss at any corner (route 5 as routed: 12 hold endpoints,
worst -0.127 ns at tt), 1 capacitance miss, and 380, 4 and 1 pins over slew
at ss, tt and ff (route 5: 346, 0 and 0).

Its count of misses, 386 against 377, was higher, so the stage's rule
dropped the round and handed route 5 on unrepaired, although the round
had cleared hold and 95 of the 97 antenna nets. The rule counts setup and
hold endpoints and slew and capacitance pins, but no antenna net, and
weighs a pin over slew as much as a hold endpoint. The run was then
stopped in its sign-off step, which would have repeated the release's
sign-off on the same layout. The rule and the slew left by the repair on
estimates (``eco_1.rst``, trial 6) are the open ECO items.
