ECO rounds on route 5
=====================

The closure run of ``release_1.rst`` repaired route 5 in one ECO round
that cleared every hold miss and 95 of 97 antenna nets, left 380 pins over
the 0.75 ns slew limit at ss against the layout's 346, and was dropped by
the stage's rule. This record reads the causes from that round's database
and parasitics, and gives closure run 2: a clone of the current main took
the release run's build up to routing (the same content, so ``make
signoff`` began at the ECO stage) and ran the ECO stage with two rounds on
12 threads.

Causes
------

Each figure below was read in an OpenROAD session on the closure round's
database with its extracted parasitics (``report_slews``, ``report_net``).

Data slew
   ``repair_design`` on placement estimates counted the position
   multipliers' nets as repaired and changed nothing: it found 17 of the
   82 pins that its own estimate put over the limit, resized none and
   buffered none. The drivers are ``o21ai_1`` and ``nor2_1`` cells on
   about 40 fF, whose rise slew is 1.28 ns at ss. A second group is long
   wires behind ``buf_16`` repeaters of an earlier repair, such as 764 um
   to the history D SRAM's ``din0[26]``: 0.37 ns at the driver and 1.04 ns
   at the pin, over 0.27 pF of wire.

Clock slew at ss
   The core_clk root, a ``clkbuf_16`` beside the north port, drives ten
   trunk buffers 1.4 mm away and four clock gates 1.2 mm away over
   0.64 pF of wire: 1.11 ns at every load. Two core_clk trunks (0.87 and
   0.74 ns) and the link_clk trunk (0.95 ns) follow. The tree stage lets
   one ``clkbuf_16`` drive 1.5 mm of trunk.

Clock slew at tt
   One leaf ``clkbuf_16`` drives 20 registers over 0.12 pF of wire, 155 ps
   at tt, the 20 pins of the release run's clock item.

Gain rule
   The rule counted setup and hold endpoints and slew and capacitance
   pins, but no antenna net.

Changes
-------

``flow/eco_clocks.tcl`` finds the clock nets from the four clock ports and
gives each net with a buffer input over 0.70 ns at ss ``clkbuf_16``
repeaters at most 1 mm apart, the same number on the way to each group of
loads, worst net first; a leaf over 140 ps at tt gets a second driver on
its input for its far half. ``flow/eco_upsize.tcl`` upsizes each data
driver over the limit on the extracted parasitics to the smallest cell of
its function under 0.60 ns, and gives a net whose wire is the cause two or
more ``buf_8`` repeaters at most 400 um apart. Both run before the hold
repair of each round, on the last round's parasitics. The rule counts
antenna nets as misses. The stage runs two rounds.

Tried on the closure round's database (``probe`` sessions of 3 to 8
threads, no routing): upsizing alone took 380 slew pins at ss to 240 in
18 s; with the clock repair and repeaters 334 drivers' pins to 15 before
extraction, in 219 s, and hold repair then met 55 endpoints with 52
buffers.

Closure run 2
-------------

Two starts stopped in round 1 and were not continued: commit ``ab435b8``
looked up a net by its timing name, which does not match the database's
for escaped brackets (``invalid command name "NULL"``), and commit
``c32d0af`` aborted (SIGABRT in a path property) after inserting two delay
cells, because the insertion left the found hold paths dangling. Both are
fixed. The third start, commit ``1ab1595``, ran both rounds in 4,721 s.

.. list-table::
   :header-rows: 1

   * - ECO's own extraction
     - route 5 (round 0)
     - round 1
     - round 2
   * - pins over slew, ss / tt / ff
     - 346 / 0 / 0
     - 198 / 0 / 0
     - 13 / 0 / 0
   * - pins over capacitance, ss / tt / ff
     - 10 / 7 / 2
     - 1 / 0 / 0
     - 1 / 0 / 0
   * - hold endpoints; worst at tt (ns)
     - 12; -0.127
     - 119; -0.364
     - 126; -0.270
   * - setup endpoints
     - 0
     - 0
     - 0
   * - antenna nets
     - 97
     - 1
     - 0
   * - router markers
     -
     - 0
     - 0
   * - cells added / resized; nets routed again
     -
     - 265 / 266; 4,271
     - 166 / 4; 1,563
   * - misses counted by the rule
     - 474
     - 319
     - 140

Round 1 added 14 clock buffers (two repeaters on the way to each of the
root's two load groups, one to each of the link_clk trunk's three, two to
each of trunk 2's two groups, one to each of trunk 4's, and a second driver
for the slow leaf, and a ``clkbuf_16`` for a ``clkbuf_4`` SRAM leaf at
142.6 ps), upsized 56 data drivers and gave 20 more nets repeaters. Round 2
repeated the clock repair on the same three trunks (7 buffers, one more on
the way to each group) and added 126 hold buffers. The rule kept both
rounds, and the stage wrote round 2 as ``5_route.odb``.

The finishing stage then stopped in the GDS merge: each round had filled
with every spacer master of the merged LEF, and round 2's layout held
357,106 ``sky130_ef_sc_hd__fill_8`` and 82,791
``sky130_ef_sc_hd__fakediode_2``, which have no GDS. No earlier ECO round
had reached the finishing stage. Commit ``36de881`` fills with the
platform's ``sky130_fd_sc_hd__fill_*`` cells only.

The sign-off command was run on the final database of this run with
``--only slack,electrical,clocks,antenna`` and an output folder of its
own:

.. list-table::
   :header-rows: 1

   * - check
     - route 5 (release run)
     - closure run 2
   * - antenna
     - 97 nets
     - 0 nets (fails only on its stale pending row)
   * - hold, ss / tt / ff
     - -0.082 / -0.127 / -0.102 ns; 6 / 8 / 12 endpoints
     - -0.097 / -0.270 / -0.225 ns; 1 / 73 / 126 endpoints
   * - setup, ss
     - +1.208 ns
     - +0.907 ns
   * - slew at ss
     - 346 pins
     - 13 pins, worst 0.839 ns at data repeaters' inputs
   * - capacitance at ss / tt / ff
     - 10 / 7 / 2 SRAM ``dout1`` pins
     - 1 / 1 / 0 (``u_delay_q`` ``dout1[16]``, 29.2 fF)
   * - clock slew at tt
     - 20 pins over 150 ps, worst 155.25 ps
     - none over, worst 135.4 ps
   * - core_clk port registers from their mean, ss / tt
     - within 0.5 ns
     - 1.072 / 0.621 ns, 3 and 1 of 8 over
   * - core_clk insertion at ss (sign-off mean)
     - 4.232 ns (``check_clocks.tcl``)
     - 4.142 ns

Every hold miss is new. The worst, ``u_axi_slave/write_data[8]`` to
``u_regfile/table_wdata[8]``, crosses from axi_clk to core_clk, whose
branches the root's repeaters moved. Each round's hold repair ran before
its own clock buffers had extracted parasitics, so it could not see what
they changed; commit ``45722fa`` repairs the clock nets in round 1 only,
so that round 2 repairs hold with every clock net extracted. The port
register ``u_position/u_divide_y/bit_count_q[2]`` is 1.07 ns later than the
core_clk mean at ss: trunk 2's branch took three repeaters in all, and no
sibling branch was delayed to match. Commit ``840361c`` also starts each
chain of a net with several load groups beside its driver, since a driver
still drove all its groups' first segments (link_clk trunk 0.90 to 0.98 ns
after round 1).

Not checked on this run: DRC, LVS, the rest of the sign-off command, the
project's own checks, and the GDS. The run was not a release run.

Closure run 3
-------------

The same start on commit ``45722fa``: fillers from the platform's list,
clock nets repaired in round 1 only, and each repeater chain of a net with
several load groups beginning beside its driver. Round 1 added 23 clock
buffers (three on the way to each of the root's and trunk 2's two groups,
two to each of the link_clk trunk's three and trunk 4's two, the leaf's
second driver) and the SRAM leaf upsizing; round 2 edited no clock net,
found 238 hold endpoints on the extracted parasitics and met them
(+0.030 ns) before routing. The ECO took 5,936 s (round 0 257 s, round 1
3,563 s, round 2 2,116 s), and the finishing stage wrote the GDS.

.. list-table::
   :header-rows: 1

   * - ECO's own extraction
     - route 5 (round 0)
     - round 1
     - round 2
   * - pins over slew, ss / tt / ff
     - 346 / 0 / 0
     - 172 / 0 / 0
     - 7 / 0 / 0
   * - pins over capacitance, ss / tt / ff
     - 10 / 7 / 2
     - 1 / 0 / 0
     - 1 / 0 / 0
   * - hold endpoints; worst at tt (ns)
     - 12; -0.127
     - 197; -0.318
     - 2; -0.234
   * - antenna nets
     - 97
     - 5
     - 0
   * - router markers
     -
     - 0
     - 0
   * - cells added / resized; nets routed again
     -
     - 359 / 266; 4,864
     - 241 / 4; 1,945
   * - misses counted by the rule
     - 474
     - 375
     - 10

The seven slew pins left at ss are the inputs of buffers on the history
writer's SRAM input nets (0.78 to 0.85 ns) and one hold buffer driving
``u_regfile/table_wdata[6]`` (0.87 ns); the capacitance pin is
``u_delay_q`` ``dout1[16]`` again.

The sign-off command of this run (``make signoff``, the run's own
``build/signoff/bpm``) gave, as far as it had reached when this record was
written:

.. list-table::
   :header-rows: 1

   * - check
     - closure run 3
   * - design, bench, size, structure, coverage, equiv, crossings, mutants,
       gatesim (20 of 20), placement, power, grid, rtl, ir, macros,
       parasitics, corners
     - pass
   * - antenna
     - 0 nets (fails only on its stale pending row, since removed)
   * - hold, ss / tt / ff
     - -0.039 / -0.234 / -0.213 ns; 1 / 1 / 2 endpoints, all
       ``u_axi_slave/write_data[8]`` to ``u_regfile/table_wdata[8]``
   * - slew at ss
     - 7 pins, worst 0.870 ns (a hold buffer, ``hold29915``, into
       ``u_regfile/table_wdata[6]``)
   * - capacitance at ss / tt
     - 1 / 1 pin, ``u_delay_q`` ``dout1[16]`` at 28.89 / 27.59 fF (limit
       27.56)
   * - clocks
     - 27 of 28 items: clock slew at tt met; core_clk port registers
       0.816 ns from their mean at ss (3 of 8 over 0.5 ns,
       ``u_position/u_divide_y/bit_count_q[2]``), met at tt
   * - constrained, sdc
     - pass
   * - lvs
     - pass (SRAMs as black boxes)
   * - routing
     - pass

The drc check had not ended when this record was written, and the run was
stopped before the project's own checks. ``scripts/four_state.sh`` was
run by hand on the run's final netlist beside the sign-off: ``FOUR-STATE
PASS``, 5,192 checks, 6 settled words, 0 unknown. The hold endpoint
left is one that the second round's repair met before routing; the port
register skew comes from trunk 2's three repeaters, which no sibling
trunk matches. Balancing the trunks, the hold buffer's slew and the SRAM
output's capacitance are the next items.
