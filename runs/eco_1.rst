ECO stage trials on route 4
===========================

``flow/eco.tcl`` had never run on a layout (commit ``710f6c4``). These
trials ran it on route 4's routed database with its fillers
(``5_3_fillcell.odb``, the layout of ``route_4.rst``), in that run's clone,
on 8 threads, with one repair round (``ECO_ROUNDS=1``), writing to a file
of their own so that route 4's database stayed as it was. Each trial ran
the ECO scripts of the working tree at the time named.

Round 0: the layout as routed
-----------------------------

Round 0 extracts the layout at each corner with the kit's OpenRCX rules
and counts the misses. It took 267 to 291 s and gave the same figures in
every trial:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS / TNS (ns)
     - pins over slew
     - pins over capacitance
   * - ss_100C_1v60
     - met
     - -0.031 / -0.042
     - 423
     - 8
   * - tt_025C_1v80
     - met
     - -0.091 / -1.104
     - 16
     - 7
   * - ff_n40C_1v95
     - met
     - -0.081 / -2.609
     - 0
     - 3

49 hold endpoints miss in all. The same layout in sign-off run 3 (the
sign-off command's own extraction and timing, its reports read after the
run was stopped in its DRC step) gave 423 pins over 0.75 ns at ss, 16 at
tt and none at ff, 8 capacitance misses at ss (SRAM ``dout1`` pins over
their 27.56 fF limit), and hold -0.033 ns at ss, -0.092 ns at tt and
-0.082 ns at ff on the same ``u_cordic/tag_q`` registers: the ECO's own
count agrees with the sign-off's.

The SPEF read back in each round lost 1,658 net and pin names: the
``clock_twin_N`` nets, which shared their name with a cell (fixed in commit
``2715c0f``, for the next tree), and trim chains whose names repeated
their module path (fixed in commit ``514e272``). Those nets fell back to
wire-load estimates in these trials.

Round 1
-------

.. list-table::
   :header-rows: 1

   * - trial
     - scripts
     - result
   * - 1
     - the working tree before commit ``514e272``
     - stopped at the placement check after legalizing the repair: ten
       new or resized cells inside the padding of a LOCKED ``conb_1``. The
       placer keeps only movable cells' padding. Tie cells now stay free.
   * - 2
     - commit ``514e272``
     - repair and detailed routing as in trial 3; stopped in the first
       antenna round's detailed route with DRT-0352 (input route guides
       are congested): the repair's own global routes marked the SRAM pin
       rows congested. The repair now runs with ``-allow_congestion``.
   * - 3
     - commit ``6325773``
     - ``repair_design`` found 584 slew and 46 capacitance misses (slew
       margin 20%) and took them all (161 buffers in 261 nets, 399 cells
       resized); no setup miss; ``repair_timing -hold`` added 55 hold
       buffers (worst hold after it +0.035 ns). 216 cells added, 1,495
       nets touched, 5,313 routed again with their neighbours. Detailed
       routing from 17,417 violations to none in five iterations. Antenna
       repair: 140 nets, 668 diodes, then 36 nets, 263 diodes, then 20
       nets, and no routing violation. Stopped at the placement check
       after filling: two cells inside a ``conb_1``'s padding after the
       diodes' legalization. The round took about 27 minutes to there.
   * - 4
     - commit ``1cb1bc1``
     - the round ran to its end in 3,355 s. Repair, hold buffers and
       routing as in trial 3; four antenna rounds took 140 nets to 36, 20,
       9 and 5 (668, 263, 150 and 40 diodes), and 3 cells stood inside a
       tie cell's padding. Extracted, the round was far worse than the
       layout it started from, and was dropped: setup -1.774 ns at ss
       (158 endpoints, TNS -159.4 ns), 774, 381 and 263 pins over slew at
       ss, tt and ff, 38 over capacitance at ss; no hold miss.
   * - 5
     - commit ``838bba9``
     - on placement estimates ``repair_design`` found 295 slew and 28
       capacitance misses (87 buffers in 104 nets, 225 cells resized) and
       left 82 pins over at ss on estimates, but ``repair_timing`` found
       no hold miss at all, against 49 endpoints on the extracted layout.
       Stopped by hand in routing; hold is now repaired first, on the
       round's SPEF.
   * - 6
     - commit ``c88fa29``
     - hold repair on the SPEF: 56 endpoints, 55 hold buffers, worst hold
       +0.035 ns; on estimates 295 slew and 28 capacitance misses taken
       (87 buffers, 225 cells resized), no setup miss. 142 cells added,
       857 nets touched, 2,945 routed again with their neighbours; no
       router marker. Four antenna rounds took 101 nets to 23, 15, then
       2 (498, 189, 126 diodes and the last round's); 2 cells inside a tie
       cell's padding. The round took 3,569 s and was kept.

Trial 4's worst pins are the outputs of the repair's new repeaters and
their loads. ``wire29802``, a ``clkbuf_1`` at x 1,115 um, drives a scan
input at x 44 um and 33 antenna diodes beside it (3.2 ns of slew at tt);
``wire29836``, another ``clkbuf_1``, drives two buffers 700 um away. The
repair ran on the round 0 SPEF, which has no parasitics for the nets that
the repair itself creates, so it sized and placed their drivers on
wire-load models (EST-0027 in every trial's log). The long nets that it
left then broke the antenna rule, and the diodes that the antenna rounds
stacked on them added to their load. Trial 5 runs the repair on placement
estimates of every net (``estimate_parasitics -placement`` first).

The padding check after the antenna repair is now counted into the round's
summary (``padding_misses``) and fails the round only on any other kind of
placement miss; the sign-off's DRC judges npc.2 on the layout itself. The
antenna repair runs up to four rounds.

Trial 6, extracted
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - round 0 (route 4 as routed)
     - round 1 (trial 6)
   * - setup / hold endpoints missing, all corners
     - 0 / 49
     - 0 / 0
   * - pins over slew at ss / tt / ff
     - 423 / 16 / 0
     - 302 / 16 / 0
   * - pins over capacitance at ss / tt / ff
     - 8 / 7 / 3
     - 0 / 0 / 0
   * - antenna nets
     - 93 (sign-off run 3)
     - 2
   * - router markers
     - 0
     - 0

The slew misses left at ss are pins that the placement estimates show
under the 20% margin and the extraction shows over the limit: the worst
are nets in the position unit's multipliers (1.29 ns, ``u_poly_x``,
``u_gain_multiply``), the link_clk leaves of route 4's single tap (a clock
net, fixed in the tree since, ``clock_tree_3.rst``), the SRAM data inputs
of the history and delay-line macros, and the amplitude registers. A
second round would see the same estimates, so it is not run; a larger
slew margin for the ECO's repair is the next step, not tried.
