Route 6: the repaired RTL laid out again
========================================

Commit ``d9c04d1`` changed the RTL (calibration settings taken once a
turn, the link reset held off until the halt, the clock monitors cleared
by ``rst_n`` alone), so the layout was built again from synthesis.
``make route`` ran on a clean clone of that commit with an empty build
folder and an empty ``HOME``, on 4 threads to the tree and 12 for routing
(the Makefile's defaults), from 09:05 UTC. The ECO stage, finishing and
sign-off then ran in two clones of commit ``3f56e30``, whose flow inputs
before the ECO stage are the same as ``d9c04d1``'s, so ``make`` began at
the ECO stage from route 6's results (hard links):

- run A, ``make signoff ECO_ROUNDS=0 ROUTE_CORES=6``: route 6 as routed,
  measured by the stage's round 0 and signed off, with the project's own
  checks;
- run B, ``make final ECO_ROUNDS=1 ROUTE_CORES=8``: one ECO round, then
  the finishing stage.

The Makefile's default is three rounds. One round takes 60 to 86 minutes
(``eco_2.rst``, ``eco_3.rst``), so three rounds and a sign-off did not fit
the time left after routing; run A gives the sign-off of the new layout,
and run B the first round's figures.

Stage times
-----------

From each stage's log (``build/bpm/logs``), beside CI runs until 10:20:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis (1_1, 1_2)
     - 1 min 26 s
   * - floorplan, macros, taps, grid (2_1 to 2_4)
     - 2 min 1 s
   * - global placement without and with I/O (3_1, 3_2)
     - 1 min 43 s
   * - global placement, timing-driven (3_3)
     - 71 min 26 s
   * - repair and detailed placement (3_4, 3_5)
     - 9 min 26 s
   * - clock trees (4_1)
     - 12 min 52 s
   * - global routing with repair (5_1)
     - 29 min 53 s
   * - detailed routing and one antenna round (5_2, 5_3)
     - 67 min 44 s

Placement and tree
------------------

The netlist has 117,018 cells after synthesis (release run: 114,596
besides buffers and ties). After placement 195,120 instances fill 44.5%
of the core with the SRAMs, and the tree stage left, on placement
parasitics at ss:

.. list-table::
   :header-rows: 1

   * - clock
     - clock pins
     - arrival (ns)
     - mean (ns)
   * - core_clk
     - 7,008
     - 3.469 to 3.981
     - 3.712
   * - axi_clk
     - 107
     - 3.698 to 3.779
     - 3.767
   * - link_clk
     - 88
     - 2.302 to 2.552
     - 2.403
   * - adc_clk
     - 4,404
     - 3.062 to 3.494
     - 3.259

No register or SRAM clock pin is over 150 ps at tt (worst 145 ps), and
after the tree's repair the worst slack was +1.907 ns setup at slow and
+0.031 ns hold at fast.

Routing
-------

Global routing reported 738 tracks of overflow in all (route 5: 58 in
gcells with capacity and 355 in gcells without). Its repair found 203 slew
and 46 capacitance misses (268 buffers), and the hold repair left some
endpoints within its margin (RSZ-0064).

Detailed routing did not converge. The first run went from 59,858
violations to 18 in its 64 iterations (route 5: none after 13), and the
run after the antenna repair (2,737 diodes) from 19,175 to 24. All 24 are
shorts with two SRAMs, on four nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - load
     - shorts with
   * - ``net18931``
     - ``place18940`` at (1268.2, 1264.8)
     - ``place18939`` at (1544.2, 1177.8)
     - ``u_history_writer/u_history_d``
   * - ``net19195``
     - ``place19204`` at (1254.4, 1292.0)
     - ``place19203`` at (1525.4, 1161.4)
     - ``u_history_writer/u_history_d``
   * - ``u_history_writer/net22822``
     - ``place22831`` at (1287.5, 1302.9)
     - ``wire26789`` at (1434.7, 1183.2)
     - ``u_fir_engine/u_delay_q``
   * - ``u_position/u_poly_x/_124_``
     - ``_346_`` at (1231.9, 1093.4)
     - ``place19493`` at (1529.0, 1093.4)
     - ``u_fir_engine/u_delay_q``

Each is a placement buffer's net of 150 to 280 um that runs from the
column left of the history SRAM ``u_history_d`` (1292.6 to 1975.7 um in
x, from 1192.0 um in y) down into the channel above the delay-line SRAM
``u_delay_q`` (up to 1091.0 um) and along it. The router laid their wires
over the SRAMs' edges on met1 and met2. The same channel stalled route 3
(``route_4.rst``), and closure run 4's worst slew pins were on repeater
nets in it (``eco_3.rst``).

ECO stage
---------

Round 0 measures the routed database on its own extraction. The stage now
also takes the routed database's router markers (commit ``3f56e30``), so
that round 1 routes their nets again.

.. list-table::
   :header-rows: 1

   * - figure
     - route 5, the release run's sign-off
     - route 6, round 0 on the ECO's own extraction
   * - setup at ss
     - met
     - met
   * - hold, worst (ns)
     - -0.082 ss, -0.127 tt (8 endpoints), -0.102 ff
     - -0.003 ff (1 endpoint), met at ss and tt
   * - pins over slew, ss / tt / ff
     - 346 / 0 / 0
     - 318 / 11 / 0
   * - pins over capacitance, ss / tt / ff
     - 10 / 7 / 2
     - 10 / 6 / 0
   * - antenna nets
     - 97
     - 111
   * - router markers
     - 0
     - 24

Run B's round 1 (8 threads) added 379 cells and resized 269: the clock
repair on the root and one history writer trunk, 62 balance trims (the
link_clk leaves stood 3.236 to 3.478 ns at ss and took none), upsizing and
101 delay cells at hold endpoints. On its placement estimates it left 8
slew pins at ss and no hold, setup or capacitance miss. It routed 5,415
nets again, the four marked nets among them. After a DRT-1231 (a CIC
register's reset pin without an access point), which the round's retry
handled, detailed routing went from 24,945 violations to 7,945 in 8
iterations and then stayed between 7,811 and 7,930 for 15 more. It did not
converge, and run B was stopped 47 minutes into the round, before the
router wrote its report, so where those violations lie was not read.

Sign-off of run A
-----------------

``signoff run signoff/bpm.toml -j 6`` on run A's final database, from
12:43 UTC, took 2,535 s (its drc check the longest) and ended
``SIGNOFF FAIL``: 21 checks passed; routing, antenna, drc and lvs failed
on route 6's shorts and antenna nets, and clocks only on the stale pending
row of closure run 4 (every clock's port registers are within 0.5 ns of
its mean); slack, electrical and record are open.

.. list-table::
   :header-rows: 1

   * - check
     - route 6, run A
   * - design, size, bench, coverage, structure, equiv, crossings,
       placement, gatesim, grid, rtl, power, macros, ir, corners,
       exceptions, constrained, sdc, parasitics, goals, mutants
     - pass. Bench 16 of 16, interval 66 and latency 140 core cycles;
       113,780 cells besides buffers and ties (230,000 planned); gatesim
       20 of 20; equivalence 11,349 of 11,349 registers proved, 153 of
       34,742 compare points on 20,000 random cycles; 162.6 mW on
       ``test=workload`` at tt; static IR drop 0.062% (VDD) and 0.037%
       (VSS)
   * - routing
     - FAIL: 7 met1 shorts of ``u_history_writer/net22822`` with
       ``u_delay_q``
   * - lvs
     - FAIL: 8 wire faults at ``u_delay_q``'s edge, the same shorts
   * - drc
     - FAIL: 10 m1.2 spacing errors at (1252.3 to 1253.6, 1062.5) um, the
       same shorts; 3 of 4 items pass
   * - antenna
     - FAIL: 111 nets (worst ratio 809 on met2)
   * - slack
     - OPEN: hold -0.0034 ns at ff on one endpoint,
       ``u_position/work_amplitude_q[0][33]`` to
       ``u_position/amplitude_q[0][5]`` (scan data input); hold +0.139 ns
       at ss and +0.031 ns at tt; setup +0.138 ns at ss
   * - electrical
     - OPEN: 318 pins over slew at ss (11 at tt), worst 1.562 ns in
       ``u_position/u_gain_multiply``; 10 / 6 / 1 pins over capacitance at
       ss / tt / ff, worst ``u_delay_q`` ``dout1[3]`` 33.45 fF
   * - clocks
     - FAIL only on the pending row; port registers at ss within 0.479 ns
       (core_clk), 0.134 (link_clk), 0.068 (axi_clk), 0.260 (adc_clk) of
       their means; clock slew at tt 127.8 ps at worst
   * - record
     - OPEN: written only from a run that passes

The project's own checks (``scripts/signoff_all.sh``, run beside the
sign-off command for the first time): scan shift of every chain (250 s),
four-state on the RTL and on the final netlist (0 unknowns in 5,192
checks, 294 s), the stop runs on the final netlist (4 runs and 2 reports,
0 failed, 535 s), the SRAM driver check, the floorplan check and the
hand-off views (267 s) and their check (178 s: 1,168 arcs a corner within
20 ps + 2% of the flat run, largest 61.6 ps at ss on ``raw_out[34]``)
pass, so ``signoff_all.sh`` ended with 2 of 11 steps failed, the sign-off
command and the clock targets. The clock targets (``scripts/check_clocks.tcl``,
121 s) fail: core_clk has 1.139 ns of skew and 4.305 ns of insertion at ss
(limit 0.6 and 3.5 ns), axi_clk 3.516 ns of insertion, and core_clk with
axi_clk 0.660 ns of skew at tt; adc_clk and link_clk meet both at every
corner.

``layout.png`` is run A's final database and ``place.png`` route 6's
placement, drawn by ``scripts/placement_image.tcl`` as ``make
layout-image`` and ``make placement-image`` do. The placement shows
logic packed into the column left of the history SRAMs and into the
channel above the upper delay-line SRAM.

What is open and why
--------------------

- The shorts come from placement, not routing settings: timing-driven
  placement's buffers on long nets through the channel between the
  delay-line SRAM and the history SRAMs, where route 5 had none. The next
  step is a placement blockage or buffer keep-out at the channel's mouth
  beside ``u_history_d``, judged at global routing on the channel's
  congestion, then a new route; an ECO round does not mend them (run B).
- A probe on run A's routed database (``5_3_fillcell.odb``) routed the
  four shorted nets again alone, from new global routes, with 6 threads.
  Detailed routing stopped with DRT-1231 at
  ``g_channel[0].g_stream[1].u_cic/comb2_q[2]``'s reset pin, a cell that
  nothing had moved (run B's round met the same pin); with that cell's
  nets added it stopped again at ``u_regfile/fir_beam_coef[40]``'s reset
  pin; with that cell's nets added too, which include its reset and clock
  nets, the router began from 62,976 violations, and the probe was
  stopped. Rerouting the shorted nets alone therefore does not mend them
  on this database either.
- The 111 antenna nets, 318 slew pins, 10 capacitance pins and the ff hold
  endpoint are what the ECO stage's rounds repair; run A ran none, and run
  B's round stopped in detailed routing.
- core_clk's skew at ss (1.139 ns) includes the SRAM clock pins; its
  insertion has been over 3.5 ns since route 5 (``clock_tree_2.rst``).
