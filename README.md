# Paired-carrier echo canceller

`pcc` removes the echo of the terminal's own return carrier from the received composite of a
beam-hopped DVB-S2X terminal modem, so that the forward and return carriers can share the
band. It takes one complex sample per clock on two streams, delays and rotates the
transmitted reference, and subtracts a replica made by a sign-error LMS filter of
`NUM_TAPS` complex taps. A dwell sequencer saves and restores the state of 64 hop contexts,
with delay, Doppler and phase extrapolated by a least-squares fit over recent dwells. The
block is one flat level on ASAP7 at 1.08 GHz, with 18 SRAM macros.

![Final layout, routing metals M2 to M9 (run route2)](runs/pcc_final.png)

The design is **not signed off**. The RTL is frozen (doc/spec.rst, RTL freeze). The full
design has been taken through every stage to GDS once, and a whole `signoff run` has given
every check a verdict: SIGNOFF OPEN, 22 checks passed, 7 open (runs/route2.rst,
runs/signoff.rst). Setup at the slow corner misses by 165 ps in the predictor, hold at the
fast corner by 58 ps, and 7 router markers are left. Each miss stands in `signoff/pending`
with its figure.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS -165.1 ps on 93 endpoints at SS (predictor time compare) | signoff slack, route2 |
| AXI4-Lite clock | 540 MHz, synchronous 2:1 | no failing path | signoff slack, route2 |
| Hold | 8 ps uncertainty at SS, TT and FF | -58.3 ps at FF and -27.5 ps at TT, register file write data | signoff slack, route2 |
| Throughput | 1 sample per clock | 1.0000 | bench `workload`, seed 1 |
| Cancellation | 25 dB within the first 2,048 samples of a dwell | 25.13 dB (worst dwell), 27.69 dB with seed 2 | bench `workload` |
| Size | about 50,000 cells, `NUM_TAPS` 6 to 10 | 97,393 cells at synthesis, 104,511 placed, `NUM_TAPS` = 6 | runs/size.rst, route2 |
| Outline | rectangle about 1.6:1 at 53% starting utilization | die 285.12 x 178.20 um, core 282.96 x 176.04 um, 53.0% | route2 |
| Clock skew and insertion | 80 ps and 350 ps, SRAM clock pins included | 143.6 ps and 422.9 ps at SS over all clk sinks, routed (over both); 47.6 and 343.7 ps with placement estimates | `make clock-report`, route2 |
| Hold buffers | under 10% of cell area | 2.1% | `make cell-mix`, route2 |
| SLVT share | at most 28% of cells | 1.5% | `make cell-mix`, route2 |
| Static IR drop | 3% per rail | 5.73% on VDD, 3.82% on VSS | signoff ir, route2 |
| DRC | no marker | 7 router markers; 106 deck markers in 6 rules on the windows checked | signoff drc and routing, route2 |
| LVS | layout matches netlist | passes (wiring traced to the cells' pins; the kit has no device-level deck) | signoff lvs, route2 |
| Coverage | 90% of lines and branches | 99.0% and 96.7% | signoff coverage, route2 run |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 18 of 20 | signoff mutants, route2 run |

"route2" is the second route of the full design (runs/route2.rst); the whole sign-off run on
it is in runs/signoff.rst.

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

The route stage fails while the router leaves a marker, and the ECO stage's repair pass is
off, so on the present layout `make signoff` stops at the route stage. The run recorded in
runs/route2.rst ran the ECO and final stages and the sign-off by hand on the routed layout
that the route stage wrote.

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

- Setup at SS misses by 165 ps in the predictor's shared time compare, whose nets the global
  route took round longer ways than placement estimated. Hold at FF misses by 58 ps at the
  register files' write data, where the global-route stage's last setup repair had resized a
  delay cell.
- The ECO stage's repair pass is off: its detailed route stopped on a scan enable pin without
  an access point (runs/route2.rst). Seven router markers are left, six of them at jogs of a
  clock trunk net.
- The clock trunk's rule of double width breaks the kit's width rules on M4 to M7, and the
  M6 pads of the supply via stacks are wider than M6 allows.
- The routed clock tree misses the insertion and skew targets (422.9 ps and 143.6 ps at SS),
  with one leaf net's slew at 211 ps.
- The static drop is 5.7% on VDD and 3.8% on VSS against 3%.
- The comparison of the final netlist with the RTL leaves 912 registers unmatched, while the
  synthesized and final netlists are equivalent.
- The size is about twice the planned 50,000 cells (runs/size.rst).
- The reference model shows the limits of the arithmetic (doc/spec.rst, Limitations).
