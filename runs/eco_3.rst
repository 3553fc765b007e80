ECO rounds on route 5: balanced trees
=====================================

Closure run 3 (``eco_2.rst``) left four items at sign-off: one hold
endpoint, 7 slew pins and one capacitance pin at ss, and 3 of the 8
core_clk port registers over 0.5 ns from their mean. This record reads the
causes from that run's final database, gives the changes, and closure
run 4: a clone of commit ``f7da2b7`` took the release run's build up to
routing (the same content, so ``make signoff`` began at the ECO stage) and
ran the ECO stage with three rounds on 12 threads, the finishing stage and
the sign-off.

Causes
------

Each figure was read in an OpenROAD session on closure run 3's
``round_2.odb`` with its extracted parasitics at three corners (the mean
register clock arrival of each first node of the tree, ``get_property
arrival_max_rise``, at ss).

Port register skew
   The core_clk port registers are the first and last flops of scan
   chains 0 to 3. Below the root's repeaters, core_clk has 14 first
   nodes: ten trunk buffers and four clock gates. Their register means
   ran from 3.695 ns (the clock gates) to 5.409 ns (trunk 2): trunk 2
   took three repeaters on the way to each of its groups in round 1 and
   trunk 4 two, and no other node was delayed to match. The chain ends
   sat at 3.748 ns (two ``u_regfile/pilot_pending_q`` flops under a
   clock gate), 4.44 to 4.74 ns and 5.395 ns
   (``u_position/u_divide_y/bit_count_q[2]`` under trunk 2).

Hold endpoint
   ``u_axi_slave/write_data[8]`` to ``u_regfile/table_wdata[8]`` crosses
   from axi_clk to core_clk. The tree stage trimmed axi_clk to the
   core_clk mean of its own time; the ECO's root repeaters moved every
   core_clk register later, so axi_clk launched 1.35 ns before the
   capturing core_clk pin at tt (1.749 against 3.095 ns), and the two
   hold buffers on the path (``buf_2``, ``buf_4``) gave 0.45 ns.
   axi_clk's register mean was 3.361 ns at ss against core_clk's
   4.535 ns.

Slew
   The 7 pins are inputs of buffers that round 2 itself added: its hold
   buffer ``hold29915`` (0.87 ns into ``u_regfile/table_wdata[6]``) and
   repeaters on the history writer's SRAM input nets (0.78 to 0.85 ns).
   Round 2 placed them on estimates after its upsizing, and no later
   round saw them extracted.

Capacitance
   ``u_fir_engine/u_delay_q`` ``dout1[16]`` drives one load over its
   wire, 28.89 fF at ss on the extracted parasitics (limit 27.56 fF).
   ``repair_design`` judged the net on estimates and left it; an SRAM
   output cannot be upsized.

Changes
-------

Commits ``9342857`` and ``f7da2b7``:

- ``flow/eco_clocks.tcl`` (``bpm_eco_clock::balance``), in every round
  after the clock repairs and the upsizing, on the new nets estimated and
  the extracted ones read again: each first node of core_clk (the cells that the
  root's net reaches past repeaters and trims) gets ``clkbuf_16`` trims in
  front of its input up to the register mean of the node that was latest
  in the first pass, which gets none; then the axi_clk branch gets trims
  up to the core_clk register mean. A trim is about 0.21 ns at ss. Up to
  three passes each, with the parasitics estimated again in between; the
  first pass of a round adds whole stages short of each gap. Trims stand
  beside their node, so their nets are short and judged well on
  estimates, which is why they may come in every round, unlike the long
  repeater chains (round 1 only).
- ``flow/eco_upsize.tcl`` (``bpm_upsize::macro_outputs``): an SRAM output
  over its capacitance limit on the extracted parasitics gets a ``buf_8``
  beside the pin, which takes all its loads.
- Three ECO rounds by default, so that the second round's buffers are
  extracted and repaired.

Tried on closure run 3's database (a probe session of 2 threads, balance
and capacitance steps only, no routing, new nets on placement estimates):
78 trims in 495 s; the 14 first nodes then ran from 5.319 to 5.505 ns,
the axi_clk register mean came within 0.002 ns of core_clk's (5.415 ns),
and the eight port registers within 5.394 to 5.552 ns. The hold path
above had +0.803 ns at tt, the worst hold slack was -0.09 ns (total
-0.18 ns, for the round's hold repair) and the worst setup slack
+0.13 ns. The core_clk mean insertion rises from 4.54 to 5.42 ns at ss by
this: the trims bring every node to the latest one, and the target of
3.5 ns in ``scripts/check_clocks.tcl``, already missed, is missed by more.

Closure run 4
-------------

First start, commit ``9342857``: round 1 stopped after 40 minutes with
EST-0104 (inconsistent parasitics state) at the first ``replace_cell`` of
the upsizing, which came after the balance's ``estimate_parasitics``. The
make run went on to finishing and sign-off on route 5 as routed and was
stopped. Commit ``f7da2b7`` upsizes first and balances after.

Second start, commit ``f7da2b7``, ``make signoff`` from the release run's
route 5 (round 0 346 s). Round 1 (5,150 s) added the 23 clock buffers of
closure run 3's round 1, 57 trims (the 14 first nodes from 4.086 to
5.119 ns at ss on estimates, then 5.024 to 5.194 ns; axi_clk from
1.739 ns before the core_clk mean to 0.097 ns), upsized 57 drivers and
repeated 19 nets, buffered 10 SRAM outputs over their capacitance, and
put 39 delay cells at hold endpoints. On the round's own extraction:

.. list-table::
   :header-rows: 1

   * - ECO's own extraction
     - closure run 3, round 1
     - closure run 4, round 1
   * - pins over slew, ss / tt / ff
     - 172 / 0 / 0
     - 238 / 3 / 1
   * - pins over capacitance, ss / tt / ff
     - 1 / 0 / 0
     - 1 / 0 / 0
   * - hold endpoints; worst at tt (ns)
     - 197; -0.318
     - 31; -0.186
   * - setup endpoints
     - 0
     - 0
   * - antenna nets
     - 5
     - 1
   * - router markers
     - 0
     - 15
   * - cells added / resized; nets routed again
     - 359 / 266; 4,864
     - 320 / 267; 4,497

The 15 markers are shorts on met1 with the delay-line SRAM ``u_delay_q``,
all on one data net, ``net29280``: its driver, a ``buf_16`` at
(1597.6, 685.4) um, and its first repeater at (1599.9, 1101.6) um stand
just below and above the macro (693.5 to 1091.0 um), because the chain
followed the upright L through it and each point on the macro went to the
nearest edge. Closure run 3 had the same two cells at the same places, and
its router found a way round; this one did not. The stage's rule dropped
the round for its markers, so the make run would have finished route 5 as
routed, and it was stopped.

Commit ``ed29c89`` lays each repeater chain along an L that passes
through no macro, else the shortest way round one side of a macro, routes
nets with router markers again from new global routes (twice in the round,
and once more in the next round), and lets the stage continue from a
round's database (``ECO_FIRST_ROUND``). Rounds 2 and 3 of closure run 4
were run so, by ``tclsh flow/eco.tcl`` with ``ECO_FIRST_ROUND=2`` on the
clone updated to ``ed29c89``, from round 1's database, summary and
parasitics above; the stage's record says so in its first line. Round 1 of
this run is therefore commit ``f7da2b7``'s, and a ``make signoff`` from a
clean checkout of ``ed29c89`` would place its first round's repeaters
differently where a chain meets a macro; that run has not been made.

Rounds 2 and 3 (commit ``ed29c89``, 5,114 s for both):

.. list-table::
   :header-rows: 1

   * - ECO's own extraction
     - round 1 (``f7da2b7``)
     - round 2
     - round 3
   * - pins over slew, ss / tt / ff
     - 238 / 3 / 1
     - 41 / 3 / 2
     - 7 / 2 / 1
   * - pins over capacitance, ss / tt / ff
     - 1 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - hold endpoints; worst (ns)
     - 31; -0.186 tt
     - 0
     - 1; -0.007 ff
   * - setup endpoints
     - 0
     - 0
     - 0
   * - antenna nets
     - 1
     - 0
     - 0
   * - router markers
     - 15
     - 0
     - 0
   * - core_clk first nodes at the round's start, ss (ns)
     - 4.086 to 5.119 (estimates)
     - 4.798 to 5.622
     - 5.583 to 5.852
   * - trims added
     - 57
     - 28
     - 11
   * - cells added / resized; nets routed again
     - 320 / 267; 4,497
     - 221 / 6; 2,039
     - 38 / 1; 498
   * - misses counted by the rule
     - 275
     - 46
     - 11
   * - seconds
     - 5,150
     - 3,293
     - 1,797

Round 2 routed ``net29280`` again, with the others, and left no marker.
Its hold repair met 12 endpoints with buffers, and 125 endpoints that
its slew repair then made fast got delay cells; round 3 had 5 and 12.

Each round's first pass found the nodes spread again: the trims and the
round 1 repeaters came out slower once extracted than on the estimates
that placed them, so the reference node of one round was passed by others
in the next, and the core_clk register mean rose to about 5.8 ns at ss.

What the rounds leave, on round 3's extraction at ss: three repeater
inputs on nets above and to the right of the delay-line SRAM, 1.13 to
2.45 ns (``u_history_writer/eco_repeater_130274``,
``eco_repeater_330276``; their drivers ``eco_repeater_230275`` and
``eco_repeater_430277`` at 1.05 and 1.01 ns), each a chain that round 2 or
3 put in again for the same nets (round 2: 2.13, 1.92 and 1.34 ns, on nets
of 300 to 340 um between a ``buf_16`` or ``buf_8`` and its load); the
input of ``eco_clock_929742`` at 0.78 ns, a root repeater of round 1 that
no later round edits; and ``u_link_tx/link_valid`` at 0.75 ns. A
300 um net of a ``buf_16`` should not reach 2 ns, and the routes of these
nets were not read; they are the next item, with the one hold endpoint
at ff (-0.007 ns).

Sign-off of closure run 4
-------------------------

``make signoff`` in the same clone after the ECO (the stage's record was
newer than its inputs, so make went on to finishing: 6_final.odb and the
GDS), the sign-off command with its own ``build/signoff/bpm``:

.. list-table::
   :header-rows: 1

   * - check
     - closure run 3
     - closure run 4
   * - design, bench, size, structure, coverage, equiv, crossings, mutants,
       gatesim (20 of 20), grid, placement, macros, rtl, parasitics,
       corners, power, exceptions, constrained, sdc, lvs, ir
     - pass
     - pass
   * - antenna
     - 0 nets (stale pending row)
     - pass
   * - hold, ss / tt / ff
     - -0.039 / -0.234 / -0.213 ns; 1 / 1 / 2 endpoints
     - met / met / -0.0074 ns; 1 endpoint at ff,
       ``u_cordic/tag_q[8][4]`` to ``u_cordic/tag_q[9][4]``
   * - setup
     - met
     - met
   * - slew, ss / tt / ff
     - 7 / 0 / 0 pins, worst 0.870 ns
     - 7 / 2 / 1 pins, worst 2.454 / 1.616 / 1.128 ns, all at
       ``u_history_writer/eco_repeater_130274/A`` but the others at ss
   * - capacitance
     - 1 / 1 / 0 pins (``u_delay_q`` ``dout1[16]``)
     - none
   * - clocks
     - 27 of 28: core_clk port registers 0.816 ns from their mean at ss
     - 27 of 28: core_clk port registers within 0.5 ns; link_clk port
       register ``u_link_monitor/toggle_q`` at 3.306 ns, 0.520 ns from the
       link_clk mean of 2.787 ns at ss (1 of 73 over); clock slew at tt
       met
   * - drc, routing
     - drc not ended when the run was stopped; routing pass
     - pass (drc 3 of 3 items, 3,298 s); routing pass
   * - verdict
     - not reached
     - ``SIGNOFF OPEN bpm (not signed off): 25 passed; open: slack,
       clocks, electrical, record``

Its figures: setup slack +1.177 ns, hold slack -0.007 ns, power
164.51 mW, wire length 5.19 m.

``scripts/check_clocks.tcl`` was run by hand on the run's final database
beside the sign-off command (the flow's extraction, both modes, every
corner); figures at ss, func and shift alike:

.. list-table::
   :header-rows: 1

   * - clock, ss
     - route 5 (release run): insertion / skew (ns)
     - closure run 4: insertion / skew (ns)
   * - core_clk
     - 4.232 / 0.752
     - 6.006 / 0.492
   * - core_clk with axi_clk
     - 4.232 / 0.960
     - 6.006 / 0.492
   * - axi_clk
     - 3.362 / 0.090
     - 5.725 / 0.090
   * - adc_clk
     - 3.245 / 0.452
     - 3.255 / 0.456
   * - link_clk
     - 3.009 / 0.251
     - 3.302 / 0.855

At tt and ff every clock meets 0.6 ns of skew and 3.5 ns of insertion
(core_clk 3.481 ns at tt). The balance took core_clk's skew under its
target and the insertion further over; link_clk, whose trunk took two
repeaters on the way to each of its three taps in round 1 and no trim,
lost its balance (0.855 ns) and its port registers sit up to 0.520 ns from
their mean. Next: trim link_clk's taps as core_clk's first nodes are, find
why the channel nets above the delay-line SRAM come out at 1 to 2.5 ns
(their routes were not read), give the root repeater's 0.78 ns input a
stronger stage, and the ``u_cordic/tag_q`` hold endpoint at ff.

The project's own checks in the same ``make signoff`` (``scripts/signoff_all.sh``
of ``ed29c89``, whose sign-off step still read pass on the OPEN verdict):
scan shift (393 s), four-state on the RTL and on the final netlist
(362 s), the stop runs on the final netlist (605 s), the SRAM driver check
and the floorplan check passed; the clock targets failed as above; the
hand-off views and ``scripts/check_views.py`` were still running when this
record was written, and are not read here.
