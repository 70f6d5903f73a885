# Paired-carrier echo canceller

`pcc` removes the echo of the terminal's own return carrier from the received composite of a
beam-hopped DVB-S2X terminal modem, so that the forward and return carriers can share the
band. It takes one complex sample per clock on two streams, delays and rotates the
transmitted reference, and subtracts a replica made by a sign-error LMS filter of
`NUM_TAPS` complex taps. A dwell sequencer saves and restores the state of 64 hop contexts,
with delay, Doppler and phase extrapolated by a least-squares fit over recent dwells. The
block is one flat level on ASAP7 at 1.08 GHz, with 18 SRAM macros.

![Final layout of the release run: memories dark grey, cells coloured by unit, the clk trunk in black from its pin at the southwest corner](runs/pcc_floorplan.png)

In the picture the history memories lie in the northwest, the two context memories in the
north centre and the twelve ring register files in the northeast. The cells are coloured by
unit: filter green, predictor orange, sequencer dark blue, reference buffer amber, rotator
light blue, lock detector yellow, register port pink and purple, the rest grey.

## Release

| Version | Commit of the figures | Verdict |
|---|---|---|
| 1.0, not signed off | `dd15be1`, RTL prefix `ef5d52641cb0f887` | SIGNOFF FAIL: 22 passed; failed rtl, routing, ir, slack; open clocks, electrical |

**Release 1.0 is not signed off.** The release run (runs/release1.rst) built the design from a
clean checkout with an empty build folder and ran `make signoff` once. Setup, hold, port skew,
routing, static drop and the outline pass. Routing, ir and slack failed only because their
pending rows still named the misses of the earlier route3 run, and those rows are now removed.
Three misses remain, each in `signoff/pending` with its figure:

- **rtl**: 20 bits of the echo measure's `turns` register could not be matched to the RTL,
  because synthesis turned its arctangent table into a ROM with 18 unnamed output flops. The
  gate-level runs pass. Synthesis has been changed since (no unnamed flop), but the changed
  netlist has not been laid out.
- **clocks**: 27 clock pins have over 60 ps of slew at TT (94.1 ps at worst), at the leaves of
  the reference buffer, whose lower-metal wires are the cause.
- **electrical**: 3 pins have over 0.32 ns of slew at SS (0.346 ns at worst), behind one hold
  delay cell whose net was routed with a detour of over twice its length.

The project's clock report also misses (365.8 ps insertion and 85.1 ps skew at SS, against
350 and 80), and the reference model misses 25 dB over part of the service envelope
(`cancellation_envelope`). `signoff run --release` was not run. Since the release commit the
flow has changed in synthesis (registers kept out of read ports) and in the global route
stage (a second slew repair after the hold repair), so a build of a later commit does not
remake the release layout; check out `dd15be1` for that.

## Targets and results

Figures from the release run at commit `dd15be1` (runs/release1.rst), unless a row names
another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS +13.7 ps at SS, TNS 0 | signoff slack |
| AXI4-Lite clock | 540 MHz, synchronous 2:1 | no failing path | signoff slack |
| Hold | 8 ps uncertainty at SS, TT and FF | +6.1 ps at FF, +14.4 ps at TT, +17.2 ps at SS | signoff slack |
| Throughput | 1 sample per clock | 1.0000 | bench `workload` |
| Cancellation | 25 dB within the first 2,048 samples of every dwell | 25.70 dB, worst dwell over the mixed dwells and a rotation of 64 contexts; the model misses over part of the service envelope (24.5 dB over 64 contexts, 13.5 dB over revisits of 1.0 to 1.3 million slots) | bench `workload`; doc/model.rst |
| Size | about 50,000 cells (an estimate), `NUM_TAPS` 6 to 10 | 100,234 cells at synthesis and 113,497 placed at `NUM_TAPS` 6; corrected estimate about 100,000 placed (doc/spec.rst) | signoff size; runs/size.rst |
| Outline | rectangle about 1.6:1 at 53% starting utilization, die at most 50,809 um2 | die 285.12 x 178.20 um (50,808 um2), core 282.96 x 176.04 um, 57.3% at the end | signoff goals |
| Clock skew and insertion | 80 ps and 350 ps, SRAM clock pins included | 85.1 ps and 365.8 ps at SS over all clk sinks, routed | `make clock-report` |
| Port skew | 46.3 ps at SS | 28.9 ps at SS, 34.3 ps at FF | signoff clocks |
| Clock pin slew | 60 ps at TT | 94.1 ps on 27 of 15,737 pins | signoff clocks |
| Slew and capacitance | 320 ps and 23.04 fF | 345.6 ps on 3 pins at SS, none over at TT and FF; 18.2 fF at most | signoff electrical |
| Hold buffers | under 10% of cell area | 1.9% | `make cell-mix` |
| SLVT share | at most 28% of cells | 3.9% | `make cell-mix` |
| Static IR drop | 3% per rail, 3 mW per 128x64 memory and 4 mW per other memory | 2.02% on VDD, 2.72% on VSS, at 196.9 mW (the analysis adds these estimates to the memories' Liberty power) | signoff ir and power |
| DRC | no marker | no router marker; no deck marker on the 105 windows checked | signoff drc and routing |
| LVS | layout matches netlist | passes (wiring traced to the cells' pins; the kit has no device-level deck) | signoff lvs |
| RTL against netlist | every register proved | 20 of 16,049 registers not matched (u_echo.turns) | signoff rtl |
| Coverage | 90% of lines and branches | 99.15% and 96.66% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | signoff mutants |

## Closed and open

| Class | State | Figures |
|---|---|---|
| Setup and hold | closed | route3: -24.7 ps at SS. Release run: +13.7 ps at SS, hold +6.1 ps at FF, from a tree built to the latency budget, SLVT on the critical cone before routing and an ECO that times on its own extraction |
| Port skew | closed | route3: 101.2 ps at a scan chain end in the register files. Release run: 28.9 ps, with every chain ending on an output register |
| Routing | closed | route3: one M4 spacing marker at the abutted context memories. Release run: none, with 1.08 um between them |
| Static drop | closed | route3: 4.17% on VDD. Release run: 2.02% on VDD and 2.72% on VSS, with a VDD bump column at the east edge |
| Power grid stage | closed | `flow/pdn.tcl`, its own key and database; feed points generated into `signoff/pcc_bumps.toml` with no hand edits |
| Clock tree | open | route3: 413.0 ps insertion and 140.8 ps skew at SS. Release run: 365.8 ps and 85.1 ps; the register files `ring[8]` and `ring[9]` are the latest sinks |
| Clock pin slew | open | route3: 74.1 ps at TT on 22 pins. Release run: 94.1 ps on 27 pins, at leaves of the reference buffer with 5.2 kOhm of wire |
| Electrical | open | route3: 12 pins over the slew limit. Release run: 3 pins, behind one hold delay cell on a net routed with 82.7 um of wire between pins 26 um apart; a second slew repair after the hold repair is now in the flow but did not catch it on the estimate (runs/closure_trials.rst) |
| RTL comparison | open | release run: synthesis moved the echo measure's table into a ROM read port; fixed in synthesis, not yet laid out |
| ECO | open | the route retry after a pin without access point ran in the same session and stalled at 553 markers; the second pass, in a new session, cleared them |
| Detailed route memory | open | 42.8 GB in the detailed route and 45.3 GB in the ECO routes of the release run, on a machine of 47 GB; it follows neither the thread count nor the allocator (runs/closure_trials.rst) |
| Cancellation over the hop schedule | partly closed | the bench gives 25.70 dB over the mixed dwells and a rotation of 64 contexts; the model misses over part of the envelope (24.5 dB over 64 contexts on 12 seeds, 13.5 dB over revisits of 1.0 to 1.3 million slots) |

## Building and testing

You need the tools installed on the build machine: the `signoff` command (the project's
sign-off, of which only SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the ORFS ASAP7 platform under
`$FLOW_HOME`. The test command, which CI runs on every landing, is:

    make ci

It checks the locked limits, the design description and every testbench run with `signoff`,
with coverage and mutants, then runs the flow through global placement and holds the placed
design to its floorplan and scan targets. The stages of the flow are make targets (`synth`,
`floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `eco`, `final`), each saving a
database under `build/pcc` with a key made from the content of its inputs, so a stage is rebuilt
only when one of them changes. `make views` collects the hand-off views in `build/pcc/views`:
the GDS, the abstract LEF, a Liberty view and a SPEF file for each corner, the netlist and the
constraints of each mode with the port delays resolved, read back in plain OpenSTA
(doc/integration.rst). `make signoff` runs the whole sign-off with the project's own checks
beside it (scan flush, four-state reset simulation, clock report, hold buffer and Vt shares,
floorplan rules, each with its self-test). `make unit` runs the unit testbenches, `make
picture` draws the floorplan picture above from the final layout, and `python3
model/pcc_model.py` runs the reference model. The whole flow runs on 12 threads
(THREADS in the Makefile; results repeat exactly only at one thread count). The release run took
3 hours from an empty build folder to the sign-off's verdict, two thirds of it in detailed
routing and the ECO, whose routes need up to 45 GB of memory, so nothing else of size should run
beside them (runs/release1.rst).

`make signoff` exits with an error while a check misses. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`, the figures that the sign-off's record check compares.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the specification: formats, arithmetic, service envelope, units, dwell sequencing, memories |
| doc/interface.rst | ports, registers, transfers, resets, and the outcome of requests that meet |
| doc/integration.rst | what the chip team receives: views, pins, clocks, resets, scan, supply, power |
| doc/units/ | the units' structure and timing |
| doc/model.rst | the reference model and its results |
| doc/verification.rst | the testbench runs |
| doc/design_review.rst | the review findings and the tests that cover them |
| doc/floorplan.rst | floorplan, clock tree and its latency budget, power grid and bumps |
| runs/ | the runs of the flow, with their reports |
