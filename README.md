# Paired-carrier echo canceller

`pcc` removes the echo of the terminal's own return carrier from the received composite of a
beam-hopped DVB-S2X terminal modem, so that the forward and return carriers can share the
band. It takes one complex sample per clock on two streams, delays and rotates the
transmitted reference, and subtracts a replica made by a sign-error LMS filter of
`NUM_TAPS` complex taps. A dwell sequencer saves and restores the state of 64 hop contexts,
with delay, Doppler and phase extrapolated by a least-squares fit over recent dwells. The
block is one flat level on ASAP7 at 1.08 GHz, with 18 SRAM macros.

![Floorplan after global route, run route4: memories dark grey, cells coloured by unit, the clk trunk in black from its pin at the southwest corner](runs/pcc_floorplan.png)

In the picture the history memories lie in the northwest, the two context memories in the
north centre and the twelve ring register files in the northeast. The cells are coloured by
unit: filter green, predictor orange, sequencer dark blue, reference buffer amber, rotator
light blue, lock detector yellow, register port pink and purple, the rest grey.

The design is **not signed off**, and release 1.0 has not been made. The last whole sign-off
run is the one on the third route (runs/route3.rst, runs/signoff_route3.rst), built from commit
`b9d50ff` with the RTL of prefix `34cfc845999ab2b8`: SIGNOFF OPEN, 24 checks passed, 5 open
(slack, clocks, electrical, routing, ir). The targets table gives its figures. Since then the
flow was reworked for those misses, and the fourth route (runs/route4.rst), on the same RTL
with the flow of commit `1daadb0`, routed with no marker and met setup on its extracted layout (+17.0 ps at SS, hold -8.5 ps at FF before the ECO). Its ECO stopped on a pin without access point (DRT-1231), so its final layout and sign-off run were not made. The RTL was then changed for cancellation over
the whole hop schedule (doc/spec.rst, RTL freeze, prefix `ef5d52641cb0f887`): it passes every
testbench run, coverage and mutants, but it has not been placed yet, and the reference model
still misses 25 dB over part of the service envelope (signoff/pending, `cancellation_envelope`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS -24.7 ps on 30 endpoints at SS (filter tap update) | signoff slack, route3 |
| AXI4-Lite clock | 540 MHz, synchronous 2:1 | no failing path | signoff slack, route3 |
| Hold | 8 ps uncertainty at SS, TT and FF | +1.3 ps at FF, +15.5 ps at TT, +25.7 ps at SS | signoff slack, route3 |
| Throughput | 1 sample per clock | 1.0000 | bench `workload`, commit `e215940` |
| Cancellation | 25 dB within the first 2,048 samples of every dwell | 25.70 dB, worst dwell over the mixed dwells and a rotation of 64 contexts; the model misses over part of the service envelope (24.5 dB over 64 contexts, 13.5 dB over revisits of 1.0 to 1.3 million slots) | bench `workload`, commit `e215940`; doc/model.rst |
| Size | about 50,000 cells (an estimate), `NUM_TAPS` 6 to 10 | 97,404 cells at synthesis and 104,376 placed (route3); 100,253 at synthesis for the current RTL; corrected estimate about 100,000 placed (doc/spec.rst) | runs/size.rst, route3 |
| Outline | rectangle about 1.6:1 at 53% starting utilization, die at most 50,809 um2 | die 285.12 x 178.20 um (50,808 um2), core 282.96 x 176.04 um, 53.0% | route3 |
| Clock skew and insertion | 80 ps and 350 ps, SRAM clock pins included | 140.8 ps and 413.0 ps at SS over all clk sinks, routed | `make clock-report`, route3 |
| Hold buffers | under 10% of cell area | 2.2% | `make cell-mix`, route3 |
| SLVT share | at most 28% of cells | 1.6% | `make cell-mix`, route3 |
| Static IR drop | 3% per rail, 3 mW per 128x64 memory and 4 mW per other memory | 4.17% on VDD, 2.72% on VSS (the analysis adds these estimates to the memories' Liberty power) | signoff ir, route3 |
| DRC | no marker | 1 router marker; no deck marker on the windows checked | signoff drc and routing, route3 |
| LVS | layout matches netlist | passes (wiring traced to the cells' pins; the kit has no device-level deck) | signoff lvs, route3 |
| Coverage | 90% of lines and branches | 99.15% and 96.66% | signoff coverage, commit `e215940` |
| Mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 | signoff mutants, commit `e215940` |

## Closed and open

Each miss of the last whole run stands in `signoff/pending` with its figure. The fourth route
(runs/route4.rst) was made for those misses, and where it has reached a figure it is given.

| Class | State | Figures |
|---|---|---|
| Setup | open in the last whole run; met on the fourth route's extraction so far | route3: -24.7 ps at SS, from a late launch clock in the filter and an early gated capture clock. Route4: +17.0 ps at SS on the extracted routed layout, +18.1 ps estimated at global route |
| Clock tree | open in the last whole run; rebuilt | route3: 413.0 ps insertion and 140.8 ps skew at SS, port skew 101.2 ps, clock slew 74.1 ps at TT. The trials on route3's placement narrowed the spread of clk arrivals from 121.7 to 73.0 ps at global route (runs/closure_trials.rst, doc/floorplan.rst latency budget) |
| Port skew | open in the last whole run; cause removed | route3's port register was a scan chain end in the register files; every chain now ends on an output register |
| Electrical | open in the last whole run | route3: 12 pins over the slew limit behind an ECO hold cell on a 64 um scan hop. The chains no longer leave hops over 30 um through the memory columns; `repair_design` could not run on a routed database (RSZ-0074) |
| Routing | closed on the fourth route | route3: one M4 spacing marker, every route. The stacked context memories abutted; with 1.08 um between them route4's detailed route left no marker |
| Static drop | open in the last whole run; estimated to pass | route3: 4.17% on VDD. With a VDD bump column at the east edge the same layout gives 2.26% (VSS 2.71%), an estimate until a layout routed with it is analysed |
| Power grid stage | closed | `flow/pdn.tcl`, its own key and database; feed points generated into `signoff/pcc_bumps.toml` with no hand edits |
| ECO | open | route4's first pass repaired hold (165 delay cells) and stopped in its route on DRT-1231; the retry for that message now reads the pin from the router's output, and a rerun got past the pin (net's wires taken off) but did not finish in the session |
| Detailed route memory | open | 41.0 GB in route4; it follows neither the thread count nor the allocator (runs/closure_trials.rst) |
| Cancellation over the hop schedule | partly closed | the bench gives 25.70 dB over the mixed dwells and a rotation of 64 contexts; the model misses over part of the envelope (24.5 dB over 64 contexts on 12 seeds, 13.5 dB over revisits of 1.0 to 1.3 million slots) |
| Release 1.0 | not made | it needs one clean `make signoff` on the current RTL |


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
(THREADS in the Makefile; results repeat exactly only at one thread count) and took about four
hours on 8 threads in route4, half of it in detailed routing, which needs about 42 GB of memory, so nothing else
of size should run beside it (runs/closure_trials.rst).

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
