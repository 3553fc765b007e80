Runs
====

This folder keeps a record of every flow run that decided something, failed
ones included, and the table below lists them all. The flow runs with
``make place`` from the project root into ``build/bpm/``; each stage's
database stays there, and a changed hook restarts the flow at the stage that
sources it (``flow/stages.mk``). A change of synthesis settings needs
``build/bpm/results/sky130hd/bpm/base/clock_period.txt`` and the ``1_*``
results removed, because the flow does not track its own settings.

Timing is measured after detailed placement at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with ideal clocks, scan flops and clock gates in place,
the functional constraints (``constraints/func.sdc``), 5% derates on cells
and wires, 10% on the SRAMs, and the clock uncertainties. Hold before the
clock tree only shows that nothing is grossly wrong. Overflow is the final
density overflow of global placement; there is no routing yet, so no
congestion overflow or DRC count. Area is the placed standard cells with taps,
beside 2.373 mm2 of SRAM.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - stage reached
     - WNS core / adc / axi / link (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cells (mm2), utilization
   * - first synthesis, Kogge-Stone
     - ``synthesis.rst``
     - synthesis, 141,414 cells
     -
     -
     -
     -
     -
     - 0.878 synthesized
   * - Booth, early ABC pass
     - ``synthesis.rst``
     - synthesis, 76,725 cells
     -
     -
     -
     -
     -
     - 0.632 synthesized
   * - placement 1
     - ``place_1.rst``
     - 3_1, diverged (GPL-0305)
     -
     -
     -
     - 1.03 in the fences
     -
     -
   * - placement 2
     - ``place_2.rst``
     - 3_3, stalled and stopped
     -
     -
     -
     -
     -
     -
   * - placement 3
     - ``place_3.rst``
     - 3_5
     - -3.226 / -2.163 / 9.039 / -2.093
     - -325.0
     - 0.049
     - 0.099
     - not routed
     - 0.915, 47.9%
   * - placement 4
     - ``place_4.rst``
     - 3_5
     - -1.027 / 0.736 / 8.354 / 4.979
     - -95.5
     - 0.049
     - 0.100
     - not routed
     - 0.888, 47.5%
   * - placement 5, core 3,493 by 2,184 um
     - ``place_5.rst``
     - 3_5, every floorplan and scan check passed
     - 2.221 / 2.402 / 8.770 / 4.344
     - 0
     - 0.033
     - 0.099
     - not routed
     - 1.006, 44.4%
   * - back end 1, from placement 3
     - ``back_end_1.rst``
     - 4_cts with repair
     - -0.113 (core)
     - -0.176
     - 0.031
     -
     -
     - 0.962, 48.6%
   * - back end 1
     - ``back_end_1.rst``
     - 5_1 global route
     - -1.825 (core)
     - -295.2
     - -0.144
     - 101 tracks
     -
     - 0.965, 48.7%
   * - back end 1
     - ``back_end_1.rst``
     - 6_final, GDS
     - -1.246 (extracted)
     - -24.47
     - -0.366
     - 101 tracks
     - 70,841 router markers
     - 0.982, 48.9%
   * - clock trees, trial 7 (``make cts``), from placement 5
     - ``clock_tree.rst``
     - 4_cts with repair
     - 2.009 (worst, slow corner)
     - 0
     - 0.028
     -
     -
     - 45%
   * - route 1
     - ``route_1.rst``
     - 5_1 global route
     - -1.03 (core)
     - -172.12
     -
     - 355 tracks, on the SRAM pin rows
     -
     - 45%
   * - route 1
     - ``route_1.rst``
     - 5_2 detailed route
     -
     -
     -
     -
     - 0 router markers after 18 iterations
     -
   * - route 1, ``make signoff`` (runs 1 and 2)
     - ``signoff.rst``
     - 6_final, GDS, SIGNOFF OPEN
     - -1.184 (core, sign-off)
     - -237.1
     - -0.070
     - 355 tracks
     - routing and LVS pass; 677 antenna nets
     - 45%
   * - route 2, global-route trials on route 1's trees
     - ``route_2.rst``
     - 5_1 global route, trial C kept
     - +0.033 after repair (trial A)
     - 0
     -
     - 579 tracks (trial C)
     -
     - 45%
   * - placement 6, ``scan_en`` tree at stitching, SRAM inputs at their pins
     - ``place_6.rst``
     - 3_place
     - 2.414 (worst)
     - 0
     - 0.051
     -
     -
     - 1.017 mm2 cells
   * - clock trees of the project's own, trial T (CI placement)
     - ``clock_tree_2.rst``
     - 4_1 tree, repair
     -
     -
     - -0.176 before repair
     -
     -
     -
   * - clock trees of the project's own, run 2 (``make cts``)
     - ``clock_tree_2.rst``
     - 4_cts with repair
     - 1.980 (ss)
     - 0
     - 0.030 (ff)
     -
     -
     -
   * - route 3
     - ``route_3.rst``
     - 5_1 global route with repair
     - 0.422 (worst)
     - 0
     - 0.021
     - 167 tracks in gcells with capacity, 1,768 in gcells without
     - 880 antenna nets on global routes
     -
   * - route 3
     - ``route_3.rst``
     - 5_2 detailed route, stopped
     -
     -
     -
     -
     - 625 violations after 26 iterations, 97% in one channel
     -
   * - route 4, SRAM input flops out of narrow channels
     - ``route_4.rst``
     - 5_1 global route with repair
     - 0.337 (worst)
     - 0
     - 0.030
     - 60 tracks in gcells with capacity, 390 in gcells without
     - 887 antenna nets on global routes
     -
   * - route 4
     - ``route_4.rst``
     - 6_final, GDS (flow's own report)
     - 1.120 (worst)
     - 0
     - -0.139 (53 endpoints)
     -
     - 0 router markers after 18 iterations; 93 antenna nets after one repair
     - 45.1%
   * - clock trees 3, trials 1 to 3 on route 4's placement (``make cts``)
     - ``clock_tree_3.rst``
     - 4_1 tree, balance and repair
     - 1.949 (worst)
     - 0
     - 0.031
     -
     - link_clk 2.288 to 2.498 ns, adc_clk spread 0.685 to 0.476 ns
     -
   * - ECO trials 1 to 6 on route 4 (``flow/eco.tcl``, one round)
     - ``eco_1.rst``
     - ECO round 1
     - met (trial 6)
     - 0
     - -0.091 tt before; met after (trial 6)
     -
     - trial 6: 0 router markers, 93 antenna nets to 2, 302 slew pins at ss
     -
   * - route 5, release run (``make signoff``, clean clone of ``6325773``)
     - ``release_1.rst``
     - sign-off run 4, ``SIGNOFF FAIL`` (rtl on a stale row; 5 open)
     - 1.208 (worst)
     - 0
     - -0.127 tt (8 endpoints)
     - 58 tracks in gcells with capacity, 355 without
     - 0 markers after 13 + 7 iterations; 97 antenna nets; DRC and LVS pass
     -
   * - closure run, route 5 with the ECO of ``c88fa29``
     - ``release_1.rst``
     - ECO round 1, dropped by the rule; stopped before sign-off
     - met
     - 0
     - met
     -
     - 0 markers; 2 antenna nets; 380 slew pins at ss
     -
   * - closure run 2, route 5 with the ECO of ``1ab1595`` (two rounds)
     - ``eco_2.rst``
     - ECO round 2 kept; finishing stopped at the GDS merge; sign-off
       ``--only slack,electrical,clocks,antenna``
     - 0.907 (worst)
     - 0
     - -0.270 tt (73 endpoints), -0.225 ff (126)
     -
     - 0 markers; 0 antenna nets; 13 slew pins at ss; clock slew 135 ps
       at tt; core_clk port registers 1.072 ns from their mean
     -
   * - closure run 3, route 5 with the ECO of ``45722fa`` (``make signoff``)
     - ``eco_2.rst``
     - sign-off run, read before its drc check ended (lvs and routing pass)
     - met
     - 0
     - -0.234 tt (1 endpoint), -0.213 ff (2)
     -
     - 0 markers in the ECO; 0 antenna nets; 7 slew pins at ss; core_clk
       port registers 0.816 ns from their mean
     -
   * - closure run 4, first start, the ECO of ``9342857``
     - ``eco_3.rst``
     - ECO round 1 stopped (EST-0104 after the balance); run stopped
     -
     -
     -
     -
     -
     -
   * - closure run 4, route 5 with the ECO of ``f7da2b7`` (round 1) and
       ``ed29c89`` (rounds 2 and 3, continued from round 1), ``make signoff``
     - ``eco_3.rst``
     - sign-off run
     - met
     - 0
     - -0.007 ff (1 endpoint)
     -
     - round 1: 15 markers, dropped, continued; rounds 2 and 3: 0 markers;
       0 antenna nets; 7 slew pins at ss; core_clk port registers within
       0.5 ns, link_clk 0.520 ns
     -
   * - route 6, the RTL of ``d9c04d1`` (``make route``, clean clone), run A
       (``make signoff ECO_ROUNDS=0`` at ``3f56e30``)
     - ``route_6.rst``
     - sign-off run, ``SIGNOFF FAIL`` (routing, drc, lvs, antenna; clocks
       on a stale pending row)
     - 0.138 (worst)
     - 0
     - -0.003 ff (1 endpoint)
     - 738 tracks
     - 24 markers after 64 + 64 iterations, 7 shorts at sign-off; 111
       antenna nets; 318 slew pins at ss
     - 44.5% with the SRAMs
   * - route 6, run B (``make final ECO_ROUNDS=1`` at ``3f56e30``)
     - ``route_6.rst``
     - ECO round 1, detailed routing stuck near 7,800 violations; stopped
     -
     -
     -
     -
     -
     -
   * - route 7 V1, blockage over the macros' common width only
     - ``route_7.rst``
     - global placement; stopped twice (by mistake, then once V2 was
       judged)
     -
     -
     -
     -
     -
     -
   * - route 7, commit ``41d1d52`` (V2; ``make grt`` from route 6's
       synthesis and floorplan, then ``make signoff``)
     - ``route_7.rst``
     - detailed routing, 0 markers
     - 0.39 at global routing
     - 0
     - met at global routing
     - 207 tracks
     - 0 markers after 18 + 17 iterations
     - 44.5% with the SRAMs
   * - route 7, run B (``make signoff`` in the route 7 clone: three ECO
       rounds, finishing, ``scripts/signoff_all.sh``)
     - ``route_7.rst``
     - sign-off run, ``SIGNOFF FAIL`` (antenna on a stale pending row;
       electrical and record open)
     - 0.938 (worst)
     - 0
     - 0.031 ff
     - 207 tracks
     - 0 markers in every ECO round; drc and lvs clean; 0 antenna nets;
       17 slew pins at ss
     - 44.5% with the SRAMs
   * - route 7, run A (``make final ECO_ROUNDS=0``, sign-off checks
       routing, drc, lvs, antenna, slack, electrical, clocks with
       ``--only``)
     - ``route_7.rst``
     - sign-off checks by subset: routing, drc, lvs, slack, clocks pass; antenna and electrical open
     - 0.911 (worst)
     - 0
     - 0.019 ff
     - 207 tracks
     - 0 markers; drc and lvs clean; 92 antenna nets; 384 slew pins at ss
     - 44.5% with the SRAMs

Placement 5 is a whole ``make place`` with the repair hooks as committed
(``flow/prepare_repair.tcl`` and ``flow/place_repair.tcl``); its first pass,
before the port buffers, constants and ``scan_en`` tree were handled there,
gave 2.011 / 2.166 / 9.212 / 3.927 ns at 44.3%.

``floorplan.rst`` derives the core, the macro placement and the power grid,
``scan.rst`` the scan chains, and ``checks.rst`` shows each check of the flow
failing once on a spoiled input. ``place.png`` is the placement of the last
run and ``layout.png`` the final layout of route 7 after the ECO stage
(run B, ``route_7.rst``), both drawn by
``scripts/placement_image.tcl`` (``make placement-image``,
``make layout-image``).
