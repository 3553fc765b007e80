# Ukdahl-BPM

Ukdahl-BPM is the turn-by-turn processor of a four-button beam position
monitor. It takes four 14-bit ADC channels at 72 MHz, mixes each to
baseband, decimates it with CIC filters, moves the half-turn samples into a
75 MHz core, filters them with a time-shared 12-tap FIR, measures beam and
pilot amplitudes with a CORDIC, calibrates the channel gains on the pilot
tone and computes x and y for every turn. Each turn goes to a 512-turn
history, read over AXI4-Lite, and to the link block as one 64-bit word. It
is one flat block, `bpm`, on sky130hd with nine SRAMs and four clocks, two
of which stop and restart while the core runs.

![routed layout](runs/layout.png)

The picture is route 7, the layout of the current RTL, after the ECO
stage (runs/route_7.rst, run B).

**Status: not signed off.** `make signoff` builds `bpm` to GDS, runs the
ECO stage, the sign-off command in both modes at three corners, and the
project's own checks beside it (`scripts/signoff_all.sh`). The RTL changed
at commit `d9c04d1` (section Outline and RTL freeze), so the layout was
built again. Route 7 is that layout with the channel between the upper
delay-line SRAM and the history SRAM above it kept free of logic (commit
`41d1d52`, `flow/blockages.tcl`): detailed routing ends with no violation.
Run A is `make final ECO_ROUNDS=0` from route 7's routed database, that is
route 7 as routed, signed off by the sign-off command in three subsets
(`--only`) that together hold every check, and the project's own checks
run one by one. Every check of the command passes on it except antenna
(92 nets) and electrical (384 slew pins at ss, 7 SRAM output pins over
capacitance), which are open, and record, written only from a run that
passes; routing, drc, lvs and slack failed only on the pending rows that
route 6 had left, now removed. Frozen, rebuilt, levels and faults do not
apply, and lock found no locked limits to compare in run A's folder; run
on its own from the project's checkout, it passes. Antenna nets and slew
are what the ECO stage's rounds repair. Of the own checks, the clock targets
(`scripts/check_clocks.tcl`) fail at ss and the others run pass.
Run B is `make signoff` run on from route 7's routed database in its
clone, with the ECO stage's three rounds. Its sign-off command ended
`SIGNOFF FAIL` with 26 checks passed: routing, drc, lvs, slack (setup
+0.938 ns at ss, hold +0.031 ns at ff) and clocks pass, and antenna finds
no net but failed on run A's pending row, now removed; electrical is open on 17 slew pins at ss (worst 0.902 ns) that
the three rounds left, and record, written only from a run that passes.
Its own checks pass except the clock targets: core_clk meets the skew
target (0.456 ns) but has 5.038 ns of insertion at ss, and axi_clk 4.871
ns. `signoff/pending` lists every open item with its figure and
cause. The table gives both runs' figures (runs/README.rst has each run).

| target | limit | route 7, run A (as routed) | route 7, run B (`make signoff`) |
|---|---|---|---|
| turn interval (throughput run) | at most 66 core cycles | 66 | 66 |
| turn-closing sample to link word | at most 170 core cycles | 140 | 140 |
| bench runs, RTL and final netlist | all pass | 16 of 16 items; gatesim 20 of 20 | 16 of 16 items; gatesim 20 of 20 |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 17 of 20 (survivors 90, 108 and 111 listed) | 30 of 30 and 17 of 20 |
| RTL lines, branches covered | 90%, 90% | 99.58%, 99.04% | 99.58%, 99.04% |
| cells, planned size | at most 230,000 | 113,780 | 113,775 |
| die (goal) | at most 7,743,744 um2 | 7,743,744 um2 (3,513.24 x 2,204.16 um) | 7,743,744 um2 |
| equivalence with the RTL | proved | 11,349 of 11,349 registers; 154 of 34,742 compare points rest on 20,000 random cycles | 11,349 of 11,349 registers; 154 of 34,742 compare points on random cycles |
| setup, every corner, both modes | 0 | met; +0.911 ns at ss | met; +0.938 ns at ss |
| hold, every corner | 0 | met; +0.019 ns at ff | met; +0.031 ns at ff |
| recovery, removal, both modes | 0 | met | met |
| slew 0.75 ns, capacitance | no pin over | 384 pins over slew at ss, 8 at tt; 7, 4 and 1 SRAM `dout1` pins over capacitance at ss, tt and ff | 17 pins over slew at ss (worst 0.902 ns in `u_position/u_gain_multiply`), none at tt and ff; no pin over capacitance |
| clock slew at tt | 150 ps | none over | none over |
| port registers from their clock's mean | 0.5 ns | within | within |
| clock skew / insertion, ss | 0.6 ns / 3.5 ns | core_clk 0.712 / 3.844 (with axi_clk 0.712 skew); axi_clk insertion 3.581; tt and ff meet both, adc_clk and link_clk at every corner (`scripts/check_clocks.tcl`) | core_clk 0.456 / 5.038 (with axi_clk 0.456 skew); axi_clk insertion 4.871; tt and ff meet both, adc_clk and link_clk at every corner |
| static IR drop | 3% per rail | 0.040% (VDD), 0.037% (VSS), fed at the 80 met5 pin shapes | 0.042% (VDD), 0.037% (VSS) |
| power at the workload | | 162.5 mW at tt | 164.0 mW at tt |
| routing markers, opens, shorts | 0 | 0; detailed routing ends with none | 0 (routing check passes) |
| antenna nets | 0 | 92 | 0 (fails only on run A's pending row, now removed) |
| DRC, LVS | clean | both clean (SRAMs black boxes, density not checked) | both clean |
| scan shift, every chain, final layout | passes | passes (`scripts/scan_shift.sh`) | passes |
| no unknown control output after reset | RTL and routed netlist | both pass, 0 unknowns in 5,192 checks on the routed netlist (`scripts/four_state.sh`; RTL in the landing checks) | both pass, 0 unknowns on the routed netlist |
| stop runs on the final netlist | all pass | 4 runs and 2 reports, 0 failed (`scripts/stop_runs.sh`) | 4 runs and 2 reports, 0 failed |
| hand-off views read back | pass | pass: 1,168 arcs a corner within 20 ps + 2% of the flat run (largest 60.1 ps at ss, on the output arc of `raw_out[1]`; `scripts/check_views.py`) | pass: 1,168 arcs a corner within 20 ps + 2% (largest 60.2 ps at ss, `raw_out[1]`) |

## Route 5 and its ECO runs

Route 5 is the layout of the RTL before commit `d9c04d1`. Release 1.0 and
the closure runs below were made on it, and their figures are route 5's.

The release run's ECO stage ran the ECO scripts of commit `6325773`, whose
repair placed repeaters on wire-load models; its round came out worse and
was dropped, as the stage's rule says, so route 5 went to sign-off as
routed. The ECO trials of runs/eco_1.rst led to the repair of commit
`c88fa29` (hold on the extracted parasitics, slew and setup on placement
estimates). On route 5 that round cleared every hold miss and took the
antenna nets from 97 to 2, with no routing marker, but left 380 pins over
slew at ss against 346, so the same rule dropped it too (runs/release_1.rst,
closure run).

### After release 1.0

The ECO stage now repairs clock nets (repeaters on long trunks, a second
driver for a slow leaf) and upsizes or repeats slow data drivers on the
extracted parasitics, counts antenna nets in its rule, and runs two rounds
(runs/eco_2.rst). Closure run 2 ran it on route 5 (commit `1ab1595`). Its
finishing stage stopped at the GDS merge, on filler cells without GDS that
the ECO had placed (fixed in `36de881`), so the sign-off command ran on its
final database with `--only slack,electrical,clocks,antenna`, and the
project's own checks did not run on it. The four-state check was changed
after the release run (runs/four_state_1.rst) and passes on route 5's
final netlist.

Closure run 3 (commit `45722fa`: platform fillers, clock nets edited in the
first round only) then ran `make signoff` from the same start. Its
finishing stage wrote the GDS, and the table gives what its sign-off
command had reported when this was written (lvs and routing passed); its
drc check was still running, and the run was stopped before the project's
own checks, of which only the four-state run was made, by hand. Closure
run 4's column is its sign-off command's (`SIGNOFF OPEN`: 25 passed; open:
slack, clocks, electrical, record; drc and lvs pass). Of its own checks,
scan shift, four-state on the RTL and on the final netlist, the stop runs,
the SRAM driver check and the floorplan check passed, the clock targets
failed (insertion, link_clk skew), and the hand-off views and their check
were still running when this was written.

| target | route 5 (release run) | closure run 2 | closure run 3 | closure run 4 |
|---|---|---|---|---|
| antenna nets | 97 | 0 | 0 | 0 |
| hold, ss / tt / ff | -0.082 / -0.127 / -0.102 ns | -0.097 / -0.270 / -0.225 ns (1, 73 and 126 endpoints) | -0.039 / -0.234 / -0.213 ns (1, 1 and 2 endpoints) | met / met / -0.007 ns (1 endpoint, `u_cordic/tag_q[8][4]` to `[9][4]`) |
| setup, ss | +1.208 ns | +0.907 ns | met | met |
| pins over slew at ss | 346 | 13 | 7 | 7 (2 at tt, 1 at ff; worst 2.454 ns at a history writer repeater's input) |
| pins over capacitance, ss / tt / ff | 10 / 7 / 2 | 1 / 1 / 0 | 1 / 1 / 0 | 0 / 0 / 0 |
| clock slew at tt | 20 pins over 150 ps | none over (worst 135.4 ps) | none over | none over |
| core_clk port registers from their mean at ss | within 0.5 ns | 1.072 ns (3 of 8 over) | 0.816 ns (3 of 8 over) | within 0.5 ns; but link_clk 0.520 ns (1 of 73 over, `u_link_monitor/toggle_q`) |
| clock skew / insertion at ss (`scripts/check_clocks.tcl`) | core_clk 0.752 / 4.232 ns, core_clk with axi_clk 0.960 skew, link_clk 0.251 / 3.009 | not run | not run | core_clk 0.492 / 6.006 ns, core_clk with axi_clk 0.492 skew, axi_clk insertion 5.725, link_clk 0.855 / 3.302; tt and ff meet both (run by hand on its final database) |
| four-state, final netlist | FAIL, 10 unknowns (script of the release) | not run | PASS, 0 unknowns in 5,192 checks (`scripts/four_state.sh` run on its netlist beside the sign-off) | PASS, 0 unknowns in 5,192 checks (run by hand on its netlist beside the sign-off) |

The port register skew came from the ECO's own clock repeaters: core_clk
trunk 2 took three on the way to each of its groups, and no sibling branch
was delayed to match; the same repeaters left axi_clk 1.2 ns before the
core_clk mean, which was closure run 3's hold endpoint. Closure run 2's
hold misses came from clock edits that its hold repair could not yet see.

Closure run 4 (runs/eco_3.rst) balances the trees in every ECO round:
`clkbuf_16` trims bring core_clk's 14 first nodes to the latest one and
axi_clk to the core_clk register mean; SRAM outputs over their capacitance
get a buffer beside the pin, and the stage runs three rounds. Its first
round (commit `f7da2b7`, `make signoff` from route 5) left 15 router
markers on one data net whose repeaters stood on both sides of the
delay-line SRAM, and the stage's rule dropped it; commit `ed29c89` routes
repeater chains round macros and routes marked nets again, and rounds 2
and 3 were run on it from round 1's database (`ECO_FIRST_ROUND=2`), then
`make signoff`. So this column is not one clean `make signoff` of any
single commit; that run has not been made. The balance costs insertion:
core_clk's insertion is 6.006 ns at ss, against 4.232 ns on route 5, while
its skew falls from 0.752 to 0.492 ns and meets 0.6 ns.
Left open by its sign-off command: 7 slew pins at ss, on repeater nets in
the channel between the delay-line SRAM and the history SRAMs (worst
2.454 ns) and one root repeater of core_clk (0.78 ns); one hold endpoint
at ff (-0.007 ns); and one link_clk port register 0.520 ns from the
link_clk mean at ss (limit 0.5 ns), a tree that the balance does not
trim, whose skew the round 1 repeaters on its trunk took from 0.251 to
0.855 ns at ss.

## Release 1.0

- Commit `6325773`, `make signoff` on a clean clone with an empty `build/`
  and `HOME`, 06:44 to 11:26 UTC, 16,900 s (runs/release_1.rst has each stage's
  time).
- Verdict: `SIGNOFF FAIL` (23 passed; rtl failed on its stale pending row;
  antenna, slack, clocks, electrical and record open). Not signed off, so
  `signoff run --release` was not run and runs/signoff.csv is not written.
- Open, each with its figure and cause in `signoff/pending`: hold on
  `u_cordic/tag_q` (-0.127 ns at tt), 346 pins over slew at ss and 19 SRAM
  output pins over capacitance, 97 antenna nets, 20 clock pins at tt over
  150 ps by up to 5.25 ps, core_clk's insertion delay (4.232 ns) and skew
  (0.752 ns) at ss, and the four-state run on the final netlist.
- Hand-off views (`make handoff`, run by `make signoff`): built from route
  5 in 353 s with the sign-off run's parasitics, and read back by
  `scripts/check_views.py`, which passed. `scripts/signoff_all.sh` ended
  with 3 of 12 steps failed: the sign-off command, the four-state run on
  the final netlist and the clock targets.

The design is flat, so flat timing is the sign-off timing: `signoff`
times the whole layout at once, and no block has timing views of its own. The SRAMs have
only a typical Liberty view, so every figure that involves them is an
estimate with a 10% derate. The first synthesis gave 141,414 cells against
the first estimate of about 40,000. The chosen synthesis (Booth multipliers,
Brent-Kung adders, no early ABC pass) has 114,596 cells besides 3,242
buffers and ties (runs/synthesis.rst), and 46,675 of them are `nand2_1`
cells in the Booth arrays. At RTL freeze the estimate was corrected to this
netlist, about 115,000 cells. The locked limits now set the planned size
ceiling to twice that, 230,000 cells, and hold the outline (3,513.24 by
2,204.16 um die, 7,743,744 um2) as a goal. `FIR_MACS` is 4, because the FIR
schedule pairs the two delay-line reads of each cycle (I and Q) with the
beam and pilot sets. Three units would save at most one unit's 7,104 cells,
about 6% of a count that is off the first estimate for other reasons, and
would take 64 of the 66 cycles of the turn interval instead of 48.

Where the project's own scripts check what the command does not measure:
`scripts/four_state.sh` (no unknown control output after reset, Icarus),
`scripts/scan_shift.sh` (every chain, review R3), `scripts/check_clocks.tcl`
(skew and insertion per domain, every corner and mode),
`scripts/check_floorplan.tcl` (utilization, keep-outs, pins, orientation,
chains, layers) and `scripts/check_sram_drivers.tcl` (every SRAM input from
a flip-flop without reset). Each was seen to fail on a spoiled input
(runs/checks.rst).

## Outline and RTL freeze

The die is 3,513.24 by 2,204.16 um and the core 3,493.24 by 2,184.16 um
(10 um margin), sized so that the placed cells, taps and SRAMs together
fill 45% of the core (runs/floorplan.rst); from the freeze on, this outline
is a sign-off goal.

The RTL is frozen at commit `7ca38f4` ("Drive every SRAM input from
flip-flops without reset"). On it, `signoff --only coverage` gives 99.57%
of lines and 99.02% of branches, with no exclusion. The misses are the
CORDIC's output clamp (four lines, unreachable) and the polynomial
saturation (unreachable with 18-bit coefficients), both stated in the
specification, and the branch of the register file's table read in which
the SRAM port is not yet free. From the freeze on, CI runs coverage
too, and an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

Since the freeze the RTL has changed once, at commit `d9c04d1`, for three
faults that directed tests at the ports showed: a calibration update that
reached some channels and not others, a link reset that could clear the
offer between `link_clk` edges when the clock restarted, and `STATUS`
bits 0 and 1 that read a running clock as stopped during a soft reset.
Each has a part of `tb/bpm_tb.sv` that fails on the RTL before that
commit. CI on commit `0f34594` gives 99.58% of lines and 99.04% of
branches covered, missing the same places as at the freeze, and 30 of 30
and 17 of 20 mutants caught; the survivors are 90, 108 and 111, whose
changes no port shows (the verification description, section What no run
can show).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` signs the design off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A kit in
`$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), and ImageMagick's
`convert` for the pictures in runs/. `scripts/install_tools.sh`
installs the Debian packages that are missing and fails on any tool it
cannot find.

## Test command

```
bash .ci/run
```

It runs `signoff` on the lock, design, bench, coverage and mutants, the
four-state reset run on the RTL and the SRAM driver check, the flow through
placement in `build/ci/flow` (`make ci-place`), `signoff --early` on that
placed database and the floorplan and scan check on it (`make
ci-check-floorplan`). CI's global placement is not timing-driven
(`GPL_TIMING_DRIVEN=0`), which takes it from 47 minutes to 6; its placement
differs from the one that `make place` builds and signs off, and serves only
the floorplan, scan and early checks. Each step prints its time. On clean
clones with an empty HOME the whole run took 30, 37, 33 and 47 minutes,
each time beside an 8- or 12-thread routing, ECO or sign-off run (place 24
minutes of the first; the third on commit `1cb1bc1` and the fourth on
commit `9342857`, 7 of 7 steps passed each time), and 26, 27 and 27 minutes
on commits `c4683f9`, `0f34594` and `9cb38a0`, beside the flow runs of
route 6, and 26 minutes on the code of commit `41d1d52` beside route 7's
placement (7 of 7 passed each time). CI leaves out the clock tree, routing
and the whole sign-off, which `make signoff` runs.

| make target | what it does |
|---|---|
| `place`, `cts`, `grt`, `route`, `final` | the flow to each stage (4 threads to placement and the tree, `ROUTE_CORES` = 12 after); `final` runs after `eco` |
| `eco` | the ECO stage on the routed database (`flow/eco.tcl`, three rounds by default; `flow/eco.tcl` run by hand with `ECO_FIRST_ROUND` in its environment continues an earlier run from a round's database), record in `build/bpm/eco/result` |
| `signoff` | `final`, then `scripts/signoff_all.sh`: the ECO record, the sign-off command and every own check |
| `bench`, `four-state`, `check-sram-drivers`, `scan-shift`, `check-clocks`, `check-floorplan` | single checks |
| `handoff`, `check-views-spoiled` | hand-off views in `build/bpm/handoff/` (GDS, LEF, Liberty per corner, netlists, SPEF, SDC), read back by `scripts/check_views.py`; the second requires the check to fail on a spoiled copy |
| `placement-image`, `layout-image` | `runs/place.png`, `runs/layout.png` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `bpm` |
| `tb/` | the top-level testbench and its SRAM and clock-gate models |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated bench cases (from `model/make_cases.py`) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | OpenROAD-flow-scripts settings and hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, physical plan, verification, review |
| `runs/` | run table, run records and pictures |
