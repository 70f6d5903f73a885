# Paired-carrier echo canceller

`pcc` removes the echo of the terminal's own return carrier from the received composite of a
beam-hopped DVB-S2X terminal modem, so that the forward and return carriers can share the
band. It takes one complex sample per clock on two streams, delays and rotates the
transmitted reference, and subtracts a replica made by a sign-error LMS filter of
`NUM_TAPS` complex taps. A dwell sequencer saves and restores the state of 64 hop contexts,
with delay, Doppler and phase extrapolated by a least-squares fit over recent dwells. The
block is one flat level on ASAP7 at 1.08 GHz, with 18 SRAM macros.

![Placed layout](runs/pcc_place.png)

The design is **not signed off**. It is placed with scan on its designed floorplan; the
clock tree, routing and sign-off runs are scripted but have not yet run on the full design.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS -18.3 ps, TNS -130 ps after placement | `place` (runs/place_6taps.rst) |
| AXI4-Lite clock | 540 MHz, synchronous 2:1 | no failing path after placement | `place` |
| Throughput | 1 sample per clock | 1.0000 | bench `workload`, seed 1 |
| Cancellation | 25 dB within the first 2,048 samples of a dwell | 25.13 dB (worst dwell) | bench `workload`, seed 1 |
| Size | about 50,000 cells, `NUM_TAPS` 6 to 10 | 97,415 cells at synthesis, 104,207 placed, `NUM_TAPS` = 6 | runs/size.rst |
| Outline | rectangle about 1.6:1 at 53% starting utilization | 285.12 x 178.20 um die, 52.95% | `floorplan` |
| Clock skew and insertion | 80 ps and 350 ps, SRAM clock pins included | not yet measured | |
| Hold buffers | under 10% of cell area | not yet measured | |
| SLVT share | at most 28% of cells | 0.0% after placement | `place` |
| Static IR drop | 3% per rail | not yet measured | |

## Building and testing

You need the tools installed on the build machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the ORFS ASAP7 platform under
`$FLOW_HOME`. The test command, which CI runs on every landing, is:

    make ci

It checks the locked limits, the design description and every testbench run with `signoff`,
then runs the flow through global placement and holds the placed design to its floorplan and
scan targets. The stages of the flow are make targets (`synth`, `floorplan`, `scan`, `place`,
`cts`, `grt`, `route`, `eco`, `final`), each saving a database under `build/pcc`, and `make
signoff` runs the whole sign-off. `python3 model/pcc_model.py` runs the reference model.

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

- Two testbench runs (`gaps`, `valid`) differ from the bench's datapath model at one output
  slot each.
- The size is about twice the planned 50,000 cells (runs/size.rst).
- Clock tree, routing, the ECO stage, the hand-off views and a whole `signoff run` have not
  run on the full design.
