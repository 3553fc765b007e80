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

![placed layout](runs/place.png)

**Status: not signed off.** `make place` builds the design through
placement with timing met at the slow corner; a first back-end pass on an
earlier placement reached a GDS with every class of violation still open.
The figures below come from the RTL of commit `7ca38f4` and the runs named
beside them (runs/README.rst has each run). `signoff/pending` lists every
open item.

| target | limit | measured | run |
|---|---|---|---|
| turn interval (throughput run) | at most 66 core cycles | 66 | `signoff --only bench` |
| turn-closing sample to link word | at most 170 core cycles | 140 | `signoff --only bench` |
| bench runs | all pass | 10 of 10 | `signoff --only bench` |
| mutants caught | 85% of 30, 70% of 20 | 100%, 90% | `signoff --only mutants` |
| RTL lines, branches covered | 90%, 90% | 99.6%, 99.0% | `signoff --only coverage` |
| setup at ss_100C_1v60, placed, ideal clocks | WNS no worse than -0.67 ns | +2.22 core, +2.40 adc, +8.77 axi, +4.34 link | placement 5 |
| utilization after placement | 45% | 44.4% (core 3,493 by 2,184 um) | placement 5 |
| clock skew / insertion, ss | 0.6 ns / 3.5 ns | 1.39 / 5.10 ns on core_clk | back end 1 (placement 3) |
| setup / hold after routing, extracted | 0 / 0 | -1.25 / -0.37 ns | back end 1 (placement 3) |
| static IR drop | 3% per rail | not yet measured | |
| routing markers | 0 | 70,841 | back end 1 (placement 3) |
| DRC, LVS | clean | not run | |

The design is flat, so flat timing is the sign-off timing. The SRAMs have
only a typical Liberty view, so every figure that involves them is an
estimate with a 10% derate. The first synthesis gave 141,414 cells against
the estimate of about 40,000. The chosen synthesis (Booth multipliers,
Brent-Kung adders, no early ABC pass) has 114,596 cells besides 3,242
buffers and ties, 95% of the 120,000 that sign-off accepts for a planned
size of 80,000 (runs/synthesis.rst); 46,675 of them are `nand2_1` cells in
the Booth arrays. `FIR_MACS` is 4. Three would save one multiply-accumulate
unit, about 4,400 cells, and are not built.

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
(10 um margin), sized so that the placed cells with taps fill 45% of the
core outside the SRAMs (runs/floorplan.rst); from the freeze on, this
outline is a sign-off goal.

The RTL is frozen at commit `7ca38f4` ("Drive every SRAM input from
flip-flops without reset"). On it, `signoff --only coverage` gives 99.57%
of lines and 99.02% of branches, with no exclusion. The misses are the
CORDIC's output clamp (four lines, unreachable) and the polynomial
saturation (unreachable with 18-bit coefficients), both stated in the
specification, and the branch of the register file's table read in which
the SRAM port is not yet free. From the freeze on, CI runs coverage
too, and an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` signs the design off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A kit in
`$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros). `scripts/install_tools.sh`
installs the Debian packages that are missing and fails on any tool it
cannot find.

## Test command

```
bash .ci/run
```

It runs `signoff` on the lock, design, bench and mutants, the flow through
placement (`make place`), `signoff --early` on the placed database and the
floorplan and scan check (`make check-floorplan`).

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
