Route 7: the channel above the upper delay line kept for routing
================================================================

Route 6 (``route_6.rst``), the first layout of the RTL of commit
``d9c04d1``, ended detailed routing with 24 shorts with two SRAMs. Route 7
is the same RTL laid out with one floorplan change, commit ``41d1d52``: a
soft placement blockage over the channel between the upper delay-line SRAM
``u_fir_engine/u_delay_q`` and the history SRAM ``u_history_d`` above it.

Cause
-----

Read from route 6's databases and reports:

- The channel is 101 um high (``u_delay_q`` tops out at 1091.0 um,
  ``u_history_d`` starts at 1192.0 um). ``u_delay_q``'s write port has 73
  pins on its top edge (1312 to 1650 um in x) and ``u_history_d``'s write
  port 72 on its bottom edge (1373 to 1909 um), so both pin rows face the
  channel.
- Placement had filled it like the open core: 50 to 75% of each 25 um bin
  from 1000 to 1600 um in x was cells (``3_place.odb``), mostly the
  position unit's logic.
- Global routing left 738 tracks of overflow in all (694 in the congestion
  report's 653 gcells), 398 of them within 1100 to 2000 um in x and 950 to
  1300 um in y, that is in the channel, at its mouths and over the two
  macros' edges beside it; 329 of those were in gcells without capacity,
  routes laid over a macro. The four shorted nets (``route_6.rst``) run
  through that region.

The four channels between history columns already had soft blockages
(``flow/blockages.tcl``); this one had none.

Change
------

``flow/blockages.tcl`` adds a soft blockage from the top of ``u_delay_q``
to the bottom of the macro above it, over both macros' widths (1234.6 to
1975.7 um in x), so the channel's mouths are clear too. A soft blockage
keeps global placement out and lets the repair buffers of later stages in.
``scripts/check_floorplan.tcl`` asks for it (fails on route 6's placement,
passes on route 7's and on the landing placement).

Two versions were placed side by side, each from route 6's synthesis and
floorplan results (the same content, so the flow began at the tap cells):
V1 with the blockage over the width where the two macros overlap (1292.6
to 1714.4 um), V2 over both widths. The two clones first shared route 6's
result files by hard links, so the flow's copy of the floorplan database
wrote V1's floorplan into V2's: V2 was stopped and started again from
global placement with files of its own, and V1's first start was stopped
with it, 26 minutes into global placement. V1's second start was stopped
in global placement once V2 had been judged at global routing. Route 7 is V2, whose ``flow/blockages.tcl`` is commit
``41d1d52``'s; its clone was brought to that commit before detailed
routing, with no stage to redo.

Stage times
-----------

4 threads to global routing, 12 for detailed routing (the Makefile's
counts), beside one other placement run and a landing-check run:

.. list-table::
   :header-rows: 1

   * - stage
     - route 7
     - route 6
   * - tap cells and grid (2_3, 2_4)
     - 15 s
     - 17 s
   * - global placement without and with I/O (3_1, 3_2)
     - 2 min 18 s
     - 1 min 43 s
   * - global placement, timing-driven (3_3)
     - 68 min 29 s
     - 71 min 26 s
   * - repair and detailed placement (3_4, 3_5)
     - 7 min 48 s
     - 9 min 26 s
   * - clock trees (4_1)
     - 12 min 21 s
     - 12 min 52 s
   * - global routing with repair (5_1)
     - 18 min 4 s
     - 29 min 53 s
   * - detailed routing and one antenna round (5_2, 5_3)
     - 38 min 36 s
     - 67 min 44 s

Placement and global routing
----------------------------

After placement the channel holds 1% cells (the same 25 um bins; a few
repair buffers and taps), and its logic sits east of the delay lines and
in the column west of ``u_history_d`` (``place.png``). 195,397 instances
fill 44.5% of the core with the SRAMs after placement (route 6: 195,120 and
44.5%, ``scripts/check_floorplan.tcl``).
After the tree and its repair the worst slack on placement parasitics was
+1.483 ns setup at slow and +0.031 ns hold at fast (route 6: +1.907 and
+0.031).

.. list-table::
   :header-rows: 1

   * - global routing
     - route 7
     - route 6
   * - overflow, met1 / met2 / met3 / met4 (tracks)
     - 3 / 150 / 12 / 42
     - 230 / 310 / 161 / 37
   * - overflow in all
     - 207
     - 738
   * - in the congestion report (gcells; tracks)
     - 157; 202
     - 653; 694
   * - of those in gcells without capacity
     - 181
     - 595
   * - within 1100 to 2000 um in x, 950 to 1300 um in y
     - 0
     - 398
   * - repair: slew and capacitance pins; buffers
     - 164 and 60; 248
     - 203 and 46; 268
   * - hold repair: endpoints; buffers
     - 149; 139
     - 279; 1
   * - worst setup slack after repair (ss)
     - +0.39 ns
     - +0.02 ns

The overflow left lies in gcells on the SRAMs' pin rows along the north
edge (the history top row and the sine table, y about 2100 um) and on the
top edge of the lower delay line (y about 400 um), as route 5's did.

Detailed routing
----------------

Detailed routing converged: from 56,482 violations to none in 18
iterations (1,415 s; route 6: 59,858 to 18 after 64). The antenna round
then found 824 antenna violations on the routed nets and inserted 2,865
diodes, and detailed routing went again from 16,465 violations to none in
17 iterations. The flow's last detailed routing report
(``5_route_drc.rpt``) lists no marker, so the ECO stage's round 0 takes
none into round 1. After that round 92 nets (97 pins) were still over the
antenna ratio (route 6: 111 nets), which the ECO stage's rounds repair.

Run A: route 7 as routed
------------------------

A second clone of commit ``41d1d52`` took copies of route 7's results and
ran ``make final ECO_ROUNDS=0 ROUTE_CORES=3`` from 18:05 UTC: the ECO
stage's round 0 only, which measures the routed database and hands it on
unchanged, then the finishing stage (fill, report, GDS). On its final
database the sign-off command ran in three subsets beside the ECO run
below, each with ``--only`` and a folder of its own, which together hold
every check: routing, drc, lvs and antenna (``-j 3``, from 18:14); slack,
electrical and clocks (``-j 2``); and all the others (``-j 3``, from
18:52, 1,470 s). The project's own checks ran one after another as
``scripts/signoff_all.sh`` runs them, with the hand-off views made from
the second subset's parasitics.

.. list-table::
   :header-rows: 1

   * - check
     - route 7, run A
     - route 6, run A
   * - routing
     - every item passes (6 of 7); fails only on route 6's pending row,
       which nothing fails under
     - FAIL: 7 met1 shorts with ``u_delay_q``
   * - lvs
     - every item passes (11 of 12); fails only on route 6's pending row
     - FAIL: 8 wire faults at ``u_delay_q``'s edge
   * - drc
     - every item passes (3 of 4, 2,026 s on 3 threads); fails only on
       route 6's pending row
     - FAIL: 10 m1.2 spacing errors at those shorts
   * - antenna
     - OPEN: 92 nets (worst ratio 945.55 on met1 at ``place22153/A``)
     - FAIL: 111 nets
   * - slack
     - every item passes (48 of 49); fails only on route 6's pending row.
       Setup +0.911 ns at ss, hold +0.019 ns at ff (+0.161 at ss, +0.065
       at tt), shift mode +6.025 ns setup at ss
     - OPEN: hold -0.0034 ns at ff, setup +0.138 ns at ss
   * - electrical
     - OPEN: 384 pins over slew at ss (worst 1.345 ns at
       ``u_position/u_gain_multiply/_07551_/A``), 8 at tt, none at ff;
       7 / 4 / 1 pins over capacitance at ss / tt / ff, all SRAM
       ``dout1`` pins (worst ``u_history_y`` ``dout1[7]`` 33.28 fF)
     - OPEN: 318 slew pins at ss, 10 / 6 / 1 capacitance pins
   * - clocks
     - PASS, 28 of 28
     - FAIL only on a stale pending row
   * - design, size, structure, equiv, coverage, bench, placement, rtl,
       power, gatesim, crossings, grid, parasitics, corners, macros, ir,
       mutants, exceptions, constrained, sdc, goals
     - pass. Bench 16 of 16, interval 66 and latency 140 core cycles;
       113,780 cells besides buffers and ties; gatesim 20 of 20 on the
       synthesized and the final netlist; equivalence 11,349 of 11,349
       registers proved, 154 of 34,742 compare points on 20,000 random
       cycles; 162.5 mW on ``test=workload`` at tt; static IR drop
       0.040% (VDD) and 0.037% (VSS); mutants 30 of 30 and 17 of 20
     - pass (the same checks)
   * - record
     - OPEN: written only from a run that passes
     - OPEN
   * - lock, frozen, rebuilt, levels, faults
     - not applicable; lock finds no locked limits to compare in a clone
       outside the project's checkout (from the checkout it passes)
     -
   * - clock targets (``scripts/check_clocks.tcl``)
     - FAIL at ss: core_clk 0.712 ns of skew and 3.844 ns of insertion
       (limit 0.6 and 3.5), axi_clk 3.581 ns of insertion; tt and ff meet,
       adc_clk and link_clk meet at every corner
     - FAIL: core_clk 1.139 ns of skew and 4.305 ns of insertion at ss

The own checks on run A: scan shift of every chain (220 s), four-state on
the final netlist (0 unknowns in 5,192 checks, 155 s) and the stop runs
on the final netlist (4 runs and 2 reports, 0 failed, 356 s) pass;
the hand-off views (238 s) and their check (137 s: 1,168 arcs a corner
within 20 ps + 2% of the flat run, largest 60.1 ps at ss on the output arc
of ``raw_out[1]``) pass. The floorplan check passes on route 7's placement, and
four-state on the RTL and the SRAM driver check in the landing checks on
the code of ``41d1d52``; the clock targets fail as in the table.

Round 0 on the ECO's own extraction gave the same slew and capacitance
counts, 92 antenna nets and no router marker, and two hold endpoints at ff
(-0.013 ns at worst) that the sign-off command's timing meets; it took
188 s on 3 threads and 172 s on 12, with the same figures.

ECO stage
---------

``make signoff`` ran on from route 7's routed database in the route 7
clone (commit ``41d1d52``), with the stage's three rounds on 12 threads,
from 18:01 UTC. Each round's figures are on the round's own extraction:

.. list-table::
   :header-rows: 1

   * - ECO's own extraction
     - round 0 (as routed)
     - round 1
     - round 2
     - round 3
   * - pins over slew, ss / tt / ff
     - 384 / 8 / 0
     - 65 / 0 / 0
     - 18 / 0 / 0
     - 17 / 0 / 0
   * - pins over capacitance, ss / tt / ff
     - 7 / 4 / 1
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - hold endpoints; worst (ns)
     - 2; -0.013 ff
     - 67; -0.043 ff, -0.008 tt
     - 0
     - 0
   * - setup endpoints
     - 0
     - 0
     - 0
     - 0
   * - antenna nets
     - 92
     - 1
     - 0
     - 0
   * - router markers
     - 0
     - 0
     - 0
     - 0
   * - cells added / resized; nets routed again
     -
     - 334 / 304; 4,460
     - 27 / 12; 327
     - 4 / 1; 47
   * - time
     - 172 s
     - 3,217 s
     - 1,565 s
     - 591 s

Round 1 added 15 clock buffers on the core_clk root and one trunk (0.79
and 0.81 ns of slew at ss), 63 balance trims (the 15 first core_clk nodes
from 3.867 to 4.861 ns at ss on estimates to 4.757 to 4.956 ns; axi_clk
from 1.281 ns before the core_clk mean to 0.049 ns; the link_clk leaves
stood within 0.103 ns and took none), upsized 92 drivers, repeated 25 nets,
buffered 7 SRAM outputs over their capacitance and put 3 delay cells at
hold endpoints; detailed routing of its 4,460 nets ended with no marker,
and four antenna rounds left one antenna net. Its extraction then showed
67 hold endpoints at ff, against 2 as routed; which paths they are was not
read.

Round 2 added 8 balance trims, upsized 16 drivers, repeated 3 nets and
put 1 delay cell at a hold endpoint; round 3 upsized 7 drivers and put 1
delay cell at a hold endpoint, with no trim. Each gained, by the stage's
rule, so the stage handed round 3's database to the finishing stage, with
17 slew pins at ss left on its own extraction. Its four rounds took
5,545 s in all, against 10,610 s for closure run 4's (``eco_3.rst``).

Run B: sign-off after the ECO stage
-----------------------------------

``scripts/signoff_all.sh`` then ran as ``make signoff`` runs it, from
19:41 UTC: the sign-off command on the final database with ``-j 12``, the
project's own checks beside it, then the hand-off views and their check.
The clone's ``signoff/pending`` was commit ``dba32e3``'s, with run A's
open items.

.. list-table::
   :header-rows: 1

   * - check
     - route 7, run B
   * - design, size, bench, coverage, structure, equiv, crossings,
       mutants, gatesim, placement, grid, power, macros, rtl, ir,
       parasitics, slack, corners, lvs, exceptions, clocks, constrained,
       sdc, goals
     - pass. Bench 16 of 16, interval 66 and latency 140 core cycles;
       113,775 cells besides buffers and ties; gatesim 20 of 20;
       equivalence 11,349 of 11,349 registers proved, 154 of 34,742
       compare points on 20,000 random cycles; 164.0 mW on ``test=workload``
       at tt; static IR drop 0.042% (VDD) and 0.037% (VSS); mutants 30 of
       30 and 17 of 20; setup +0.938 ns at ss, hold +0.031 ns at ff
       (+0.166 at ss, +0.066 at tt)
   * - routing
     - pass, 6 of 6 items
   * - drc
     - pass, 3 of 3 items (2,411 s)
   * - antenna
     - no antenna net; fails only on run A's pending row ``bpm:antenna``,
       which nothing fails under
   * - electrical
     - OPEN: 17 pins over slew at ss in both modes (worst 0.902 ns at
       ``u_position/u_gain_multiply/_07489_/A``), none at tt and ff; no
       pin over capacitance or fanout
   * - record
     - OPEN: written only from a run that passes
   * - lock, frozen, rebuilt, levels, faults
     - not applicable (lock as in run A)

The own checks beside it: scan shift (282 s), four-state on the RTL and
on the final netlist (212 s), the stop runs on the final netlist (4 runs
and 2 reports, 0 failed, 425 s), the SRAM driver check and the floorplan
check pass, and so do the hand-off views (304 s) and their check (176 s:
1,168 arcs a corner within 20 ps + 2% of the flat run, largest 60.2 ps at
ss on ``raw_out[1]``); ``signoff_all.sh`` ended with 2 of 11 steps failed,
the sign-off command and the clock targets. The clock targets fail at ss: core_clk has
0.456 ns of skew (limit 0.6, met) but 5.038 ns of insertion (limit 3.5),
and axi_clk 4.871 ns of insertion, after the ECO's balance trims; tt and
ff meet both, and adc_clk (3.352 ns, 0.560 ns at ss) and link_clk meet
both at every corner.

The command ended ``SIGNOFF FAIL``: 26 checks passed; failed: antenna
(on the stale row alone); open: electrical, record. With that row removed,
the open items are the 17 slew pins, the record
and the clock targets, which ``signoff/pending`` lists.
