Clock trees on placement 5
==========================

These runs build the four clock trees on the placed database of placement 5
(``place_5.rst``) with the hooks ``flow/cts_trunk.tcl`` (before the tree
builder), ``flow/cts_sinks.tcl`` and ``flow/cts_balance.tcl`` (after it),
and ``flow/cts_repair.tcl`` (the SDC again with the tree built, then setup
and hold repair at the slow and fast corners). Each trial ran the flow's
``do-4_1_cts`` step on 4 threads in a folder of its own under
``build/ctsexp/``; the last one is the flow's own ``make cts`` in
``build/bpm/``.

Latencies are the arrival of the rising clock edge at every register and SRAM
clock pin, at ss_100C_1v60, on placement parasitics, with
``constraints/func.sdc`` read with the tree built. The targets of the plan
(section Clocks) are 0.6 ns of skew and 3.5 ns of insertion delay per domain
at the slow corner.

What the stock tree did
-----------------------

The first back-end pass (``back_end_1.rst``) used the stock tree builder: the
port drove 1.5 mm of wire to the tree's root (2 ns at the port's buf_4),
every SRAM and each clock gate sat on a macro tree of its own, and the
registers one "regs" buffer deeper. A stock clkbuf_16 stage takes 0.35 to
0.7 ns at the slow corner, and a tree of 5,800 registers over 2.4 by 2 mm
has six or seven of them below its root.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk (ns)
     - adc_clk (ns)
     - what it showed
   * - 1
     - root buffer beside each port, trunks with a clkbuf_16 every 900 um to
       taps, adc_clk branching 40% of the way east; gates on the tree
     - 3.43 to 4.98
     - 3.83 to 5.56
     - the adc_clk trunk alone took 3.18 ns (six buffers, each 0.5 to
       0.7 ns with 0.17 to 0.35 pF); gated registers 1.1 to 1.6 ns late
       (their gates are sinks at the leaves)
   * - 2
     - no taps: the tree builder builds from the root's net
     - 4.38 to 4.90
     - 3.53 to 5.08
     - the builder moves the driver of a net that it builds to the centre
       of its registers; the port's buf_4 then drove 1.45 mm (1.10 ns)
   * - 3
     - root beside the port, trunk to a tap that the builder moves, trunk
       step 1,500 um; SRAMs and gates joined after the tree; H-tree levels 1
       and 3 taken out
     - 3.62 to 4.20
     - 3.17 to 3.65
     - taking levels out gained nothing (4.19 before, 4.20 after): the
       buffers left drove twice the load
   * - 4
     - roots of core_clk and the adc_clk west tree fixed beside the port
       (FIRM), so the builder starts from them; no tap
     - 3.46 to 3.98
     - 2.73 to 3.35
     - one stage less; the east branch now the later one
   * - 5
     - trial 4 with the adc_clk branches brought together both ways, and
       SRAM pins joined at the nearest leaf or from its parent
     - 3.15 to 4.39
     - 3.10 to 3.67
     - SRAM pins far from any leaf landed 0.8 ns early or 0.5 ns late
   * - 6
     - SRAM pins and gates climb the tree from the nearest leaf while their
       latency nears the mean
     - 3.52 to 5.09
     - 3.10 to 3.78
     - SRAM buffers counted as leaves, so history C hung on history B's
       buffer: three clkbuf_8 in a row, 1.13 ns late
   * - 7 (``make cts``)
     - SRAM buffers no longer count as leaves; the flow's own run
     - 3.52 to 4.45
     - 3.10 to 3.78
     - every SRAM pin within 0.22 ns of the mean when it joined, but the
       gates, which climbed four or five levels, and the SRAM buffers load
       the upper tree nets, and hold repair follows: registers now reach
       4.45 ns

The committed hooks are those of trial 7. The tree builder's own H-tree
leaves about 0.5 ns between its earliest and latest register in a tree of
4,000 to 6,000 registers (trials 4 and 5, before anything joined it).

Trial 7 in figures
------------------

Sink latencies at ss_100C_1v60 on placement parasitics after the repair
(``4_cts.odb``), against the targets of 0.6 ns of skew and 3.5 ns of
insertion delay:

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - earliest (ns)
     - mean (ns)
     - latest (ns)
     - skew (ns)
     - verdict
   * - core_clk
     - 6,951 (18 SRAM pins)
     - 3.522
     - 3.930
     - 4.449
     - 0.927
     - both missed
   * - axi_clk
     - 107
     - 3.890
     - 3.907
     - 3.918
     - 0.028
     - insertion missed (delayed to the core_clk mean)
   * - adc_clk
     - 4,162 (1 SRAM pin)
     - 3.103
     - 3.392
     - 3.783
     - 0.680
     - both missed
   * - link_clk
     - 88
     - 2.365
     - 2.397
     - 2.554
     - 0.189
     - met

The core_clk and axi_clk means are 0.023 ns apart. The SRAM clock pins of
core_clk lie between 3.556 and 4.342 ns, around the register mean of
3.930 ns.

Every clock stage is a clkbuf_16 of 0.35 to 0.7 ns at the slow corner, the
port's root and its wire take 0.5 to 0.6 ns, and the builder puts six or
seven stages below the root of a 5,800-register tree. An insertion delay of
3.5 ns at this corner needs a tree of at most five stages below the root,
each driving four to eight branches; the stock builder does not build one,
and a tree of the project's own is not written yet.

The repair after the tree (``flow/cts_repair.tcl``) found setup met (worst
+2.025 ns) and 880 hold endpoints (worst -0.145 ns) and inserted 722 hold
buffers: setup +2.009 ns and hold +0.028 ns at the end, on placement
parasitics with both corners loaded.

On the routed layout
--------------------

``scripts/check_clocks.tcl`` on the final database of route 1 with its
extracted parasitics (``runs/signoff.rst``), at ss_100C_1v60: core_clk skew
1.269 ns and insertion 4.660 ns, axi_clk 0.031 and 3.747 ns, adc_clk 0.524
and 3.187 ns, link_clk 0.536 and 3.337 ns. adc_clk and link_clk meet both
targets at every corner and in both modes; core_clk misses skew at tt
(0.757 ns) too, and every clock meets both at ff_n40C_1v95. Sign-off's own
clock check finds the link_clk port registers 0.552 ns from their mean
(limit 0.5 ns) and ten link_clk clock pins over 150 ps of slew at tt.
