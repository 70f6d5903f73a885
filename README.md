# Paired-carrier echo canceller

`pcc` removes the echo of the terminal's own return carrier from the received composite of a
beam-hopped DVB-S2X terminal modem, so that the forward and return carriers can share the
band. It takes one complex sample per clock on two streams, delays and rotates the
transmitted reference, and subtracts a replica made by a sign-error LMS filter of
`NUM_TAPS` complex taps. A dwell sequencer saves and restores the state of 64 hop contexts,
with delay, Doppler and phase extrapolated by a least-squares fit over recent dwells. The
block is one flat level on ASAP7 at 1.08 GHz, with 18 SRAM macros.

![Final layout, routing metals M2 to M9 (run route3)](runs/pcc_final.png)

The design is **not signed off**. The RTL is frozen (doc/spec.rst, RTL freeze). `make signoff`
builds every stage from synthesis to GDS and runs the whole `signoff run` with the project's
own checks. On the third route (runs/route3.rst, runs/signoff_route3.rst) every check reached a
verdict: SIGNOFF OPEN, 24 checks passed, 5 open. Setup at the slow corner misses by 24.7 ps in
the filter, one router marker is left, and the clock tree, slew and static drop targets are
missed. Hold, DRC on the windows checked and the comparison with the RTL pass. Each miss stands
in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS -24.7 ps on 30 endpoints at SS (filter tap update) | signoff slack, route3 |
| AXI4-Lite clock | 540 MHz, synchronous 2:1 | no failing path | signoff slack, route3 |
| Hold | 8 ps uncertainty at SS, TT and FF | +1.3 ps at FF, +15.5 ps at TT, +25.7 ps at SS | signoff slack, route3 |
| Throughput | 1 sample per clock | 1.0000 | bench `workload`, seed 1 |
| Cancellation | 25 dB within the first 2,048 samples of a dwell | 25.13 dB (worst dwell), 27.69 dB with seed 2 | bench `workload` |
| Size | about 50,000 cells, `NUM_TAPS` 6 to 10 | 97,404 cells at synthesis, 104,376 placed, `NUM_TAPS` = 6 | runs/size.rst, route3 |
| Outline | rectangle about 1.6:1 at 53% starting utilization | die 285.12 x 178.20 um, core 282.96 x 176.04 um, 53.0% | route3 |
| Clock skew and insertion | 80 ps and 350 ps, SRAM clock pins included | 140.8 ps and 413.0 ps at SS over all clk sinks, routed (over both) | `make clock-report`, route3 |
| Hold buffers | under 10% of cell area | 2.2% | `make cell-mix`, route3 |
| SLVT share | at most 28% of cells | 1.6% | `make cell-mix`, route3 |
| Static IR drop | 3% per rail | 4.17% on VDD (26.2 mV at the east register files), 2.72% on VSS | signoff ir, route3 |
| DRC | no marker | 1 router marker; no deck marker on the windows checked | signoff drc and routing, route3 |
| LVS | layout matches netlist | passes (wiring traced to the cells' pins; the kit has no device-level deck) | signoff lvs, route3 |
| Coverage | 90% of lines and branches | 99.0% and 96.6% | signoff coverage, route3 run |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 18 of 20 | signoff mutants, route3 run |

"route3" is the third route of the full design (runs/route3.rst); the whole sign-off run on
it is in runs/signoff_route3.rst. The runs before it are listed in runs/README.rst.

## Building and testing

You need the tools installed on the build machine: the `signoff` command (the project's
sign-off, of which only SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the ORFS ASAP7 platform under
`$FLOW_HOME`. The test command, which CI runs on every landing, is:

    make ci

It checks the locked limits, the design description and every testbench run with `signoff`,
then runs the flow through global placement and holds the placed design to its floorplan and
scan targets. The stages of the flow are make targets (`synth`, `floorplan`, `scan`, `place`,
`cts`, `grt`, `route`, `eco`, `final`), each saving a database under `build/pcc`. `final`
writes the hand-off views: `final.odb`, `final.def`, `final.gds`, the netlist `final.v`, a
SPEF file for each corner, the abstract `pcc.lef`, a Liberty view for each corner and the two
modes' SDC files. `make signoff` runs the whole sign-off with the project's own checks beside
it (scan flush, four-state reset simulation, clock report, hold buffer and Vt shares,
floorplan rules, each with its self-test). `make unit` runs the unit testbenches, and
`python3 model/pcc_model.py` runs the reference model. The whole flow takes about four hours
on 8 threads, half of it in detailed routing, which needs about 40 GB of memory.

`make signoff` exits with an error while a check misses. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`, the figures that the sign-off's record check compares.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the specification: formats, arithmetic, units, dwell sequencing, memories |
| doc/interface.rst | ports, registers, transfers and resets |
| doc/units/ | the units' structure and timing |
| doc/model.rst | the reference model and its results |
| doc/verification.rst | the testbench runs |
| doc/design_review.rst | the review findings and the tests that cover them |
| doc/floorplan.rst | floorplan, clocking and power grid |
| runs/ | the runs of the flow, with their reports |

## Open items

Each miss stands in `signoff/pending` with its figure. The main ones are listed here.

- Setup at SS misses by 24.7 ps on 30 endpoints in the filter's tap update. The ECO's setup
  repair may only resize on a routed database.
- The routed clock tree misses the insertion and skew targets (413.0 ps and 140.8 ps at SS).
  One branch in the northeast arrives late with 206.9 ps of slew at a leaf buffer's input,
  which also gives the port skew miss, and 22 clock pins are over 60 ps of slew at TT.
- 12 pins are over the slew limit at SS, behind an ECO hold buffer that drives a long wire.
- One M4 spacing marker at context memory `u_memory_a` comes back after every route.
- The static drop on VDD is 4.17% against 3%, at the register files on the east edge, 30 um
  east of the last VDD bump column. VSS passes at 2.72%.
- The size is about twice the planned 50,000 cells (runs/size.rst).
- The reference model shows the limits of the arithmetic (doc/spec.rst, Limitations).
