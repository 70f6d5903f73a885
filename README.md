# Paired-carrier echo canceller

`pcc` removes the echo of the terminal's own return carrier from the received composite of a
beam-hopped DVB-S2X terminal modem, so that the forward and return carriers can share the
band. It takes one complex sample per clock on two streams, delays and rotates the
transmitted reference, and subtracts a replica made by a sign-error LMS filter of
`NUM_TAPS` complex taps. A dwell sequencer saves and restores the state of 64 hop contexts,
with delay, Doppler and phase extrapolated by a least-squares fit over recent dwells. The
block is one flat level on ASAP7 at 1.08 GHz, with 18 SRAM macros.

![Final layout of run route12, the signed-off main line: memories dark grey, cells coloured by unit, the clk trunk in black from its pin at the southwest corner](runs/pcc_floorplan.png)

In the picture the history memories lie in the northwest, the two context memories in the
north centre and the twelve ring register files in the northeast. The cells are coloured by
unit: filter green, predictor orange, sequencer dark blue, reference buffer amber, rotator
light blue, lock detector yellow, register port pink and purple, the rest grey.

## Sign-off state

| Release or run | Commit | Verdict |
|---|---|---|
| **Release 1.0**: the layout of run route6, remade from an empty build folder (runs/release1_0.rst) | `ff3c19d` (flow change `b0e6b7b`), RTL prefix `ef5d52641cb0f887` | SIGNOFF PASS: 28 passed with `make signoff` from a clean checkout, every own check passing; `signoff run --release` SIGNOFF PASS, 29 passed, on route6's layout at `45e8e12` |
| **Release 1.1**: the clock tree built to a 74 ps clock-path slew limit, made from an empty build folder (runs/release1_1.rst) | `db7fe54` (flow of `5baec1f`), same RTL | SIGNOFF PASS with the release bars: 29 passed with `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of `5baec1f` whose build folder the same run filled from empty, every own check passing, the clock-path slew check included |
| route7 (runs/route7.rst) | `f8969d8` (flow of `6d595aa`), same RTL | SIGNOFF PASS: 28 passed with `make signoff` on its build folder, every own check passing, the clock-path slew check included |
| route6 (runs/route6.rst) | `45e8e12` (flow change `b0e6b7b`), same RTL | SIGNOFF PASS: 28 passed; `--release` 29 passed |
| route5 (runs/route5.rst) | `44d1dd0`, same RTL | SIGNOFF PASS: 28 passed; the own clock report missed |
| First release run (runs/release1.rst) | `dd15be1`, same RTL | SIGNOFF FAIL: 22 passed; failed rtl, routing, ir, slack; open clocks, electrical. No release was made from it |
| Release 1.2, route10 (runs/gate_trials.rst, runs/route10.rst) | from `a6803e3`, RTL of the gated memories and capture registers; tree stage of `8cc3906` | not signed off: route10, built from an empty build folder, reached the detailed route with no marker and 19.1 ps of setup slack on its extraction; the sign-off's power check on its routed database, before the ECO, gives 107.2 mW at SS on the sustained workload (memories 66.1 mW), against 197.0 mW in release 1.1 and the target of 120 mW, a development reading and not a sign-off figure; the ECO, the final layout and the sign-off were not reached in that run; the main bench alone catches 25 of 30 mutants |
| **Main line**: the reset mend, run route12 from an empty build folder (runs/route12.rst) | RTL of `fbf046a` (the core reset taken at the port's `axi_clk` edge), flow and sign-off configuration of `ce7075a` | SIGNOFF PASS: 27 passed with `make signoff SIGNOFF_FLAGS=--record`, every own check passing; `make signoff` on the same build folder at `c5ff6a5`, every stage up to date, SIGNOFF PASS with 29 passed, lock and record included, every own check passing. `signoff run --release` on the same layout: SIGNOFF FAIL, 28 passed, failed mutants only (the main bench alone catches 24 of 30, against 26), so this is not a release |
| Reset mend, route11 (runs/route11.rst) | RTL of `dc919c7`, flow of `d1850f0` | SIGNOFF FAIL: 24 passed; failed gatesim (from a random start state the outputs were still high at the third edge from power-up, a cycle after the locked bench wants them low), slack (hold -2.9 ps at FF on 6 endpoints, after the last ECO pass split a clock branch), drc (2 `V1.S.2` markers at register gates' clock pins) and record (the release 1.2 figures against release 1.1's); every own check passed |
| Open: `cancellation_envelope` (signoff/pending) | all of the above | a miss of the specification that the sign-off does not judge: the reference model gives 24.5 dB over 64 contexts and 13.5 dB over revisits of 1.0 to 1.3 million slots, against 25 dB |

**The main line is signed off, and is not a release.** Run route12 took the RTL of `fbf046a`
with the flow of `ce7075a` from an empty build folder to its final layout, and `make signoff
SIGNOFF_FLAGS=--record` gave SIGNOFF PASS, 27 passed, with every own check passing; `make
signoff` at `c5ff6a5` on the same build folder, every stage up to date, gave SIGNOFF PASS with
29 passed, lock and record included (runs/route12.rst). Its figures stand in `runs/signoff.csv` and in the table below. The
release bars fail on one check: with `--release`, only the main testbench counts for the
mutation check, and it catches 24 of 30 mutants against 26. That testbench is release 1.1's
and stays as it is while release 1.2's power is recovered; the two it misses are caught by the
extra benches (the register-port sweep and the history testbench), which count in every other
run (doc/verification.rst). Every other check passed with the release bars on the same layout.

Commit `dc919c7` mends two reset defects: the register port could accept a transfer after the
core had taken its reset, and `out_lock` could rise after `rst_n`, before any dwell, on the taps
that the reset leaves. The lock detector holds lock low from a core reset to the first dwell
start. Commit `fbf046a` sets the edges: the port sees the synchronized core reset at the first
`axi_clk` edge after it rises and closes there, the core takes it at that same edge, which it
tells from a flop that the AXI front end toggles at each of its edges (while the front end is in
reset that flop stands still and the core takes it at the first `clk` edge after the rise), and
the register file takes it at the third `clk` edge after the rise (doc/interface.rst, Resets).
`dc919c7` had delayed the core by one cycle in every case, and route11's sign-off found that
from power-up, from a random start state, the outputs were then still high at the third edge,
where the locked bench wants them low (runs/route11.rst). The locked testbench passes on
`fbf046a` from zeros and from random start states, and `make reset-port` and the longer
`make reset-sim`, both in `make ci`, failed on the RTL before `dc919c7` and pass on it
(doc/verification.rst); route12's sign-off ran the sweep as an extra bench and the locked bench
on the synthesized and final netlists from random start states, and its own checks ran the
four-state reset simulation.

**Release 1.2 (power recovery by clock gating) is signed off on the main line but not
released.** The main line gates every memory clock pin by its enable (30 gates), the memory
capture registers and 113 register banks. Route12's sign-off gives 107.3 mW at SS on the
sustained workload against 197.0 mW in release 1.1 and the 120 mW target, the memories' kit
views falling from 89.5 to 6.1 mW (doc/integration.rst, Power). Releases 1.0 and 1.1 stay
buildable from their commits below.

**Release 1.1 is commit `db7fe54`.** Check it out and run `make signoff` to remake its
layout and its sign-off: a clean checkout of `5baec1f`, whose flow it carries, built from an
empty build folder, gave SIGNOFF PASS with the release bars (29 passed) and every own check passing (runs/release1_1.rst). Its clock tree is built to a slew
limit of 74 ps on every clock path at the tree stage, and the ECO times the tree on its
final names.

**Release 1.0 is commit `ff3c19d`.** Check it out and run `make signoff` to remake its layout
and its sign-off. A clean checkout of that commit, built from an empty build folder on 12
threads, gave SIGNOFF PASS with every own check passing (runs/release1_0.rst); every stage
printed route6's figures and the sign-off recorded route6's, whose layout `signoff run
--release` passed at `45e8e12`.

**One requirement is missed, outside what the sign-off judges**, and stands in
`signoff/pending` as `cancellation_envelope`. The reference model misses 25 dB of cancellation
over part of the service envelope: 24.5 dB over 64 contexts and 13.5 dB over revisits of 1.0 to
1.3 million slots, after three recorded attempts (doc/model.rst). The bench's cancellation runs
give 25.70 dB. Until that is closed, the block meets its specification only for revisits that
the bench covers.

## Targets and results

Figures of the signed-off main line, run route12 (runs/route12.rst), from its `make signoff`
unless a row names another source. Release 1.1's figures are in runs/release1_1.rst and
runs/route7.rst, release 1.0's in runs/release1_0.rst and runs/route6.rst.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.08 GHz (925.9 ps) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS +19.9 ps at SS, TNS 0 | signoff slack |
| AXI4-Lite clock | 540 MHz, synchronous 2:1 | no failing path | signoff slack |
| Hold | 8 ps uncertainty at SS, TT and FF | +9.6 ps at FF, +14.3 ps at TT, +25.4 ps at SS | signoff slack |
| Throughput | 1 sample per clock | 1.0000 | bench `workload` |
| Cancellation | 25 dB within the first 2,048 samples of every dwell | 25.70 dB, worst dwell over the mixed dwells and a rotation of 64 contexts; the model misses over part of the service envelope (24.5 dB over 64 contexts, 13.5 dB over revisits of 1.0 to 1.3 million slots) | bench `workload`; doc/model.rst |
| Size | about 50,000 cells (an estimate), `NUM_TAPS` 6 to 10 | 89,916 cells at synthesis (88,934 without buffers and ties), 96,582 placed and 103,843 in the final layout at `NUM_TAPS` 6; corrected estimate about 100,000 placed (doc/spec.rst) | signoff size; `make cell-mix`; runs/size.rst |
| Outline | rectangle about 1.6:1 at 53% starting utilization, die at most 50,809 um2 | die 285.12 x 178.20 um (50,808 um2), core 282.96 x 176.04 um, 51.7% with scan flops in the core of the RTL freeze, 56% after the detailed route | signoff goals; `make check-floorplan-final` |
| Clock skew and insertion | 80 ps and 350 ps, SRAM clock pins included | 77.3 ps and 325.9 ps at SS over all clk sinks, routed (58.7 ps skew at FF) | `make clock-report` |
| Port skew | 46.3 ps at SS | 24.4 ps at SS, 19.8 ps at FF | signoff clocks |
| Clock pin slew | 60 ps at TT | 33.7 ps, none over | signoff clocks |
| Clock-path slew | 74 ps at every pin of both trees, both modes, SS, TT and FF (the 60 ps sink target carried to SS by the cells' slew ratio; doc/floorplan.rst) | 59.0 ps at SS, 57.3 at TT, 57.9 at FF over 18,896 pins, none over | `make clock-slew` |
| Slew and capacitance | 320 ps and 23.04 fF | 273.4 ps and 15.9 fF at most, none over at any corner | signoff electrical |
| Hold buffers | under 10% of cell area | 3.0% | `make cell-mix` |
| SLVT share | at most 28% of cells | 4.6% | `make cell-mix` |
| Power | 120 mW at SS on the sustained workload (release 1.2) | 107.3 mW (197.0 mW in release 1.1) | signoff power |
| Static IR drop | 3% per rail, 3 mW per 128x64 memory and 4 mW per other memory | 1.76% on VDD, 1.30% on VSS, at 107.3 mW (the analysis adds these estimates to the memories' Liberty power) | signoff ir and power |
| DRC | no marker | no router marker; no judged deck marker on the 105 of 522 windows checked (104,671 markers in 16 rules that stock blocks break too are not judged by the sign-off) | signoff drc and routing |
| LVS | layout matches netlist | passes (wiring traced to the cells' pins; the kit has no device-level deck) | signoff lvs |
| RTL against netlist | every register proved | 15,968 of 16,092 registers proved; 124 compare points rest on 64 random runs of 20,000 cycles with no difference, which the sign-off notes as not a full proof | signoff rtl |
| Coverage | 90% of lines and branches | 99.16% and 96.68% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30 and 17 of 20 by all benches; 24 of 30 and 17 of 20 by the main bench alone, which a release counts (`--release` on route12's layout) | signoff mutants |

## Closed and open

| Class | State | Figures |
|---|---|---|
| Setup and hold | closed | route3: -24.7 ps at SS. Release run: +13.7 ps. Route5: +6.6 ps at SS, hold +2.9 ps at FF. Route6: +0.5 ps at SS, hold +3.1 ps at FF. Route7 and release 1.1: +7.9 ps at SS, hold +7.6 ps at FF. Route12, the main line: +19.9 ps at SS, hold +9.6 ps at FF |
| Port skew | closed | route3: 101.2 ps at a scan chain end in the register files. Release run: 28.9 ps. Route5: 18.2 ps. Route6: 22.6 ps. Route7 and release 1.1: 22.5 ps. Route12: 24.4 ps |
| Routing | closed | route3: one M4 spacing marker at the abutted context memories. Release run, route5 and route6: none, with 1.08 um between them |
| Static drop | closed | route3: 4.17% on VDD. Route5 and route6: 2.03% on VDD and 2.72% on VSS, with a VDD bump column at the east edge. Route7 and release 1.1: 2.02% and 2.71%. Route12, at 107.3 mW: 1.76% and 1.30% |
| Power grid stage | closed | `flow/pdn.tcl`, its own key and database; feed points generated into `signoff/pcc_bumps.toml` with no hand edits |
| Clock pin slew | closed | release run: 94.1 ps at TT on 27 pins, at leaves whose routed wire ran on M2 and M3. Route5: 43.5 ps, after the ECO split the 6 leaves over 48 ps on its own extraction (runs/closure_trials.rst). Route6: 43.5 ps. Route7 and release 1.1: 43.4 ps. Route12: 33.7 ps |
| Electrical | closed | release run: 3 pins over the slew limit behind a hold delay cell. Route5: none over, worst 267.5 ps; the second slew repair at global route and the ECO's buffering of slow nets on its extraction. Route6: none over, worst 266.7 ps. Route7 and release 1.1: none over, worst 276.1 ps. Route12: none over, worst 273.4 ps |
| RTL comparison | closed | release run: 20 bits of `u_echo.turns` unmatched. Route5: none, with synthesis keeping registers out of ROM read ports |
| ECO memory | closed | route5's first ECO pass, routing in the repair session, was ended out of memory at 46.7 GB; each ECO pass now routes in a session of its own, which peaked at 44.2 GB. Route6's ECO routes peaked at 45.3 and 42.8 GB |
| Clock tree | closed | route3: 413.0 ps insertion and 140.8 ps skew at SS. Release run: 365.8 ps and 85.1 ps. Route5: 379.1 ps and 101.7 ps, from east-edge branches whose wires went round the register-file columns. Route6: 333.8 ps and 57.7 ps, after the ECO split the branches whose loads saw over 60 ps (runs/route6.rst). Route7 and release 1.1: 317.1 ps and 59.0 ps, with the tree built to the clock-path limit at the tree stage, its guides no longer round the register-file columns at global route, and one branch split by the ECO (runs/route7.rst) |
| Clock-path slew | closed | release 1.0's constraints set no limit on clock paths, and its worst tree pin, the input of an ECO copy at the east edge, has 125.3 ps at SS and 126.9 ps at FF, with 14 pins over 74 ps at SS (runs/release1_0.rst). The constraints now set 74 ps, and the tree stage stops on a pin over it. Route7's final layout: no pin over in either mode, worst 59.1 ps SS, 54.1 TT, 55.2 FF (runs/route7.rst). Release 1.1: the same, inside `make signoff` (runs/release1_1.rst) |
| Detailed route memory | open | 43.4 GB in route5's detailed route, and 44.2 GB in its ECO route and 45.3 GB in route6's first ECO route, on a machine of 47 GB; it follows neither the thread count nor the allocator (runs/closure_trials.rst). In the release 1.0 rebuild the detailed route peaked at 42.7 GB, its memory growing with the share of the area routed in the first iteration, from 3.9 to 38.2 GB; what the router holds is not found (runs/release1_0.rst). Route7: 43.5 GB in the detailed route on 14 threads, 42.5 GB in its first ECO route on 12; that ECO route, which had only the nets of 229 new cells and one split to route, read every net's guides and rose in its first iteration as a full route does, to 33.4 GB at 20% of it, so the memory follows the share of the core that the router has visited, not the nets that it routes (runs/route7.rst). The release 1.1 build: 43.5 GB in the detailed route and 42.3 GB in the ECO's routes (runs/release1_1.rst). Route10, the gated layout: 41.8 GB in the detailed route on 14 threads (runs/route10.rst). Route12: 42.3 GB in the detailed route on 14 threads and 41.4, 40.8 and 40.5 GB in its three ECO routes (runs/route12.rst) |
| ECO route markers (release 1.1) | open | route7's first ECO route left 535 markers (243 shorts, 91 of them against VDD or VSS) that the router did not clear from its fifth iteration to its 64th, 419 of them on M2 and M3, spread over the core; route6's left none. The second pass routed those nets again and left none, so the final layout is clean, but the cause is not found (runs/route7.rst). The release 1.1 build left the same 535 markers in its first ECO route and none after the second (runs/release1_1.rst). Route12's three ECO routes left none after six or seven iterations each (runs/route12.rst) |
| Clock tree with the gates (release 1.2) | closed | the tree builder put the 135 register gates on a tree of their own and balanced it with 131 delay buffers: 281.7 ps of skew and 68 pins over the clock-path limit at the tree stage. Register gates split into copies of at most 16 registers, channel roots judged through their gates, a trunk without the buffer at the roots' end and one round of delays ahead of early groups met both targets at the tree stage on 1 thread: 68.2 ps of skew and 343.1 ps at the latest `clk` sink at SS on placement estimates (trial 20, runs/gate_trials.rst). The same stage on 12 threads in route10 gave 88.8 ps and 356.0 ps on those estimates, with no pin over the clock-path limit (worst 59.7 ps, 72.9 ps at global route); the routed figures were not read, since the run did not reach its final layout (runs/route10.rst). The split passes had judged stale slews: reading a pin's slew did not bring the timing up to date after a pass's changes, so every pass after the first judged the tree before it. With each pass timed again, route11's tree stage, on the reset mend's RTL and 12 threads, gave 65.3 ps of skew and 341.3 ps at the latest `clk` sink on those estimates, no pin over the clock-path limit (worst 59.3 ps) (runs/route11.rst). Route12's final layout: 77.3 ps of skew and 325.9 ps at the latest `clk` sink at SS, routed, and no clock-path pin over 74 ps (worst 59.0 ps) (runs/route12.rst) |
| Power (release 1.2) | closed on the main line | route10's routed database before its ECO, by the sign-off's power check run alone: 107.2 mW at SS on the sustained workload. Route12's sign-off: 107.3 mW, the memories 66.1 mW (kit views 6.1 mW against 89.5 mW ungated, plus the 60 mW that the sign-off adds) and the rest 41.2 mW, against the 120 mW target; the drop at that power is 1.76% on VDD and 1.30% on VSS against 3% (doc/integration.rst, Power). Not a release figure, since release 1.2 fails the release bars on mutants |
| Mutants at a release (release 1.2) | open | gating the capture registers moved the draw; the main bench catches 25 of 30 over all modules, under the bar of 26, and the history testbench, which catches the 26th, does not count at a release. Survivor 7 changes no output (doc/verification.rst). The reset mend of `fbf046a` moved the draw again: the mutant that takes the core reset a cycle late at every phase passes the main and records benches, which start from zeros, and the register-port sweep, now an extra bench, catches it, so the benches together catch 26 of 30 and 17 of 20 in control logic (`make ci` on `ce7075a`), and the main bench alone 24 of 30. `signoff run --release` on route12's layout failed on this check alone, 28 checks passing: the main bench catches 24 of 30 (survivors 13, the late core reset, and 15, the history bank bit, are caught by the extra benches) and 17 of 20 in control logic. The main bench is release 1.1's and stays so while release 1.2's power is recovered, so release 1.2 waits on it |
| Floorplan utilization (release 1.2) | noted | the outline stays that of the RTL freeze, drawn at 53%, and the gated netlist fills 51.7% of it with scan flops; the floorplan check now allows a frozen core to be filled less than its target, never more |
| Cancellation over the hop schedule | partly closed | the bench gives 25.70 dB over the mixed dwells and a rotation of 64 contexts; the model misses over part of the envelope (24.5 dB over 64 contexts on 12 seeds, 13.5 dB over revisits of 1.0 to 1.3 million slots) |

## Building and testing

You need the tools installed on the build machine: the `signoff` command (the project's
sign-off, of which only SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy, and the ORFS ASAP7 platform under
`$FLOW_HOME`. The test command, which CI runs on every landing, is:

    make ci

It checks the locked limits, the design description and every testbench run with `signoff`,
with coverage and mutants, runs the register port across core resets (`make reset-port`) and
the four-state reset simulation with its self-test, then runs the flow through global placement and holds the placed
design to its floorplan and scan targets. The stages of the flow are make targets (`synth`,
`floorplan`, `pdn`, `scan`, `place`, `cts`, `grt`, `route`, `eco`, `cuts`, `final`), each saving a
database under `build/pcc` with a key made from the content of its inputs, so a stage is rebuilt
only when one of them changes. `make views` collects the hand-off views in `build/pcc/views`:
the GDS, the abstract LEF, a Liberty view and a SPEF file for each corner, the netlist and the
constraints of each mode with the port delays resolved, read back in plain OpenSTA, and
reports the scan enable's delay to its pins (doc/integration.rst). `make signoff` runs the whole sign-off with the project's own checks
beside it (scan flush, four-state reset simulation, clock report, clock-path slew at every
tree pin, hold buffer and Vt shares, floorplan rules, each with its self-test). The clock-path
slew check comes after release 1.0, whose constraints set no such limit. `make unit` runs the unit testbenches, the memory clock test among them (`make memclock-selftest` shows it failing with one gate held open), `make clock-gates` lists the clock gates and the flops they cover on the final layout, `make
picture` draws the floorplan picture above from the final layout, and `python3
model/pcc_model.py` runs the reference model. The whole flow runs on 12 threads, and the
detailed route on 14 (THREADS and ROUTE_THREADS in the Makefile; results repeat exactly only at
one thread count). The release 1.1 build took 5 h 2 min from an empty build folder to the
final layout, 1 h 36 min of it in the detailed route and 2 h 3 min in the two ECO passes, whose
routes need up to 44 GB of memory, so nothing else of size should run beside them
(runs/release1_1.rst). Each ECO pass repairs in one OpenROAD session and routes in
another, since together they outgrew the machine's 47 GB (runs/route5.rst). In route6 the two
ECO passes took 1 h 4 min and the sign-off 31 min (runs/route6.rst). The ECO now runs three
passes, the last of which splits no clock net and routes past the V1 cuts that the router put
too close to a cell's own, and the cut repair stage (`cuts`) routes past any that are left
(doc/floorplan.rst, Routing and ECO).

`make signoff` exits with an error while a check misses. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`, the figures that the sign-off's record check compares, and
`make signoff SIGNOFF_FLAGS=--release` applies the release bars. The sign-off refuses the two
together, so the record is written in a run of its own. `runs/signoff.csv` holds route12's
figures, from its `--record` run; the `--release` run on the same layout passed its record
check against them (runs/route12.rst). Route12 took 5 h 4 min from an empty build folder to the
end of its sign-off, 1 h 0 min of it in the detailed route and 1 h 43 min in the three ECO
passes.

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
