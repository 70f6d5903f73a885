# Paired-carrier echo canceller

`pcc` removes the echo of the terminal's own return carrier from the received composite of a
beam-hopped DVB-S2X terminal modem, so that the forward and return carriers can share the
band. It takes one complex sample per clock on two streams, delays and rotates the
transmitted reference, and subtracts a replica made by a sign-error LMS filter of
`NUM_TAPS` complex taps. A dwell sequencer saves and restores the state of 64 hop contexts,
with delay, Doppler and phase extrapolated by a least-squares fit over recent dwells. The
block is one flat level on ASAP7 at 1.08 GHz, with 18 SRAM macros.

![Placed layout](runs/pcc_place.png)

The design is **not signed off**. The RTL, its testbench, coverage and mutation checks pass,
and the full design is placed with scan on its designed floorplan within about 4% of the
clock period. The clock tree and global route (no overflow) have run once on the full design, but
detailed routing, the hand-off views and a whole `signoff run` have not completed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS -39.6 ps, TNS -469 ps after placement, -1.0 ps after the tree, -50.3 ps after global route | runs/pcc_place_2.rst, runs/route1.rst |
| AXI4-Lite clock | 540 MHz, synchronous 2:1 | no failing path after placement | runs/pcc_place_2.rst |
| Hold | 8 ps uncertainty at SS and FF | +23.4 ps at SS and +7.9 ps at FF after the tree, -13.4 ps at FF after global route | runs/route1.rst |
| Throughput | 1 sample per clock | 1.0000 | bench `workload`, seed 1 |
| Cancellation | 25 dB within the first 2,048 samples of a dwell | 25.13 dB (worst dwell), 27.69 dB with seed 2 | bench `workload` |
| Size | about 50,000 cells, `NUM_TAPS` 6 to 10 | 97,393 cells at synthesis, 104,298 placed, `NUM_TAPS` = 6 | runs/size.rst, runs/pcc_place_2.rst |
| Outline | rectangle about 1.6:1 at 53% starting utilization | die 285.12 x 178.20 um, core 282.96 x 176.04 um, 53.0% | runs/pcc_place_2.rst |
| Clock skew and insertion | 80 ps and 350 ps, SRAM clock pins included | 94.5 ps and 397.3 ps at SS over all clk sinks (over both) | runs/route1.rst |
| Hold buffers | under 10% of cell area | 2.0% | runs/route1.rst |
| SLVT share | at most 28% of cells | 0.4% after the tree | runs/route1.rst |
| Static IR drop | 3% per rail | not yet measured | |
| Coverage | 90% of lines and branches | 99.0% and 96.7% | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30, 18 of 20 | `signoff run --only mutants` |

## Building and testing

You need the tools installed on the build machine: the `signoff` command (the project's
sign-off, of which only SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the ORFS ASAP7 platform under
`$FLOW_HOME`. The test command, which CI runs on every landing, is:

    make ci

It checks the locked limits, the design description and every testbench run with `signoff`,
then runs the flow through global placement and holds the placed design to its floorplan and
scan targets. The stages of the flow are make targets (`synth`, `floorplan`, `scan`, `place`,
`cts`, `grt`, `route`, `eco`, `final`), each saving a database under `build/pcc`, and `make
signoff` runs the whole sign-off and then the project's own checks (scan flush, four-state
reset simulation, clock report, hold buffer and Vt shares, floorplan rules). `make unit` runs
the unit testbenches, and `python3 model/pcc_model.py` runs the reference model.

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

- The size is about twice the planned 50,000 cells (runs/size.rst).
- The clock tree misses the insertion and skew targets at SS.
- Detailed routing, the ECO stage, the hand-off views and a whole `signoff run` have not
  completed on the full design, so the static IR drop, DRC and LVS are not measured.
- The reference model shows the limits of the arithmetic (doc/spec.rst, Limitations).
