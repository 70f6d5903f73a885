# Stages after placement, included by the Makefile after its placement rules

POST_COMMON := flow/config.tcl flow/common.tcl flow/post_config.tcl flow/post_common.tcl constraints/func.sdc
CTS_KEY := $(PLACE_KEY)-$(call hash,flow/cts.tcl flow/eco_slew.tcl $(POST_COMMON))
GRT_KEY := $(CTS_KEY)-$(call hash,flow/grt.tcl $(POST_COMMON))
ROUTE_KEY := $(GRT_KEY)-$(call hash,flow/route.tcl $(POST_COMMON))
ECO_PASSES := 3
ECO_KEY := $(ROUTE_KEY)-$(call hash,flow/eco.tcl flow/eco_slew.tcl flow/eco_route.tcl flow/detail.tcl flow/cut_search.tcl $(POST_COMMON))-$(ECO_PASSES)
CUTS_KEY := $(ECO_KEY)-$(call hash,flow/cuts.tcl flow/cut_search.tcl flow/detail.tcl $(POST_COMMON))
FINAL_KEY := $(CUTS_KEY)-$(call hash,flow/final.tcl flow/liberty.tcl flow/gds.py constraints/shift.sdc $(POST_COMMON))

.PHONY: cts grt route eco cuts final views views-selftest clock-report clock-report-selftest clock-slew clock-slew-selftest \
  clock-gates clock-gates-selftest clock-guides \
  cell-mix cell-mix-selftest scan-sim scan-sim-selftest reset-sim reset-sim-selftest

cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
cuts: $(BUILD)/cuts.odb
final: $(BUILD)/final.odb

$(BUILD)/cts.odb: $(BUILD)/place.odb FORCE
	$(call stage,cts,$(CTS_KEY),$(OPENROAD) flow/cts.tcl)

$(BUILD)/grt.odb: $(BUILD)/cts.odb FORCE
	$(call stage,grt,$(GRT_KEY),$(OPENROAD) flow/grt.tcl)

$(BUILD)/route.odb: $(BUILD)/grt.odb FORCE
	$(call stage,route,$(ROUTE_KEY),$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/route.tcl)

# ECO passes, each on the extracted layout of the one before. Each repairs in one session and routes in another,
# so that the router does not share the machine's memory with the timing data. A pass that finds nothing to fix
# keeps the layout that it read, and the last changes no clock net (flow/eco.tcl).
$(BUILD)/eco.odb: $(BUILD)/route.odb FORCE
	$(call stage,eco,$(ECO_KEY),{ for pass in $$(seq $(ECO_PASSES)); do \
	    export ECO_PASS=$$pass ECO_PASSES=$(ECO_PASSES); \
	    $(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/eco_route.tcl || exit 1; \
	  done; })

# Router cuts beside the cuts of cells' own pins, repaired after the ECO (flow/cuts.tcl)
$(BUILD)/cuts.odb: $(BUILD)/eco.odb FORCE
	$(call stage,cuts,$(CUTS_KEY),$(subst -threads $(THREADS),-threads $(ROUTE_THREADS),$(OPENROAD)) flow/cuts.tcl)

# Final layout, netlist, SPEF, SDC, LEF, GDS, and one Liberty view a corner, each from a session of its own
$(BUILD)/final.odb: $(BUILD)/cuts.odb FORCE
	$(call stage,final,$(FINAL_KEY),{ $(OPENROAD) flow/final.tcl && VIEW_CORNER=SS $(OPENROAD) flow/liberty.tcl && VIEW_CORNER=FF $(OPENROAD) flow/liberty.tcl; })

# Hand-off views in $(BUILD)/views under the design's name: the final stage's GDS, abstract, netlist, parasitics
# and timing models, the scan chain order, and each mode's constraints with the port delays tied to the routed
# tree, each read back in plain OpenSTA at both corners, and the delay of the scan enable to its pins
VIEW_MODES := func shift
VIEW_CORNERS := SS FF
views: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/views
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_$$mode.log || exit 1; \
	done
	ln -f $(BUILD)/final.gds $(BUILD)/views/pcc.gds
	ln -f $(BUILD)/pcc.lef $(BUILD)/views/pcc.lef
	ln -f $(BUILD)/final.v $(BUILD)/views/pcc.v
	ln -f $(BUILD)/reports/scan_chains.txt $(BUILD)/views/pcc_scan_chains.txt
	for corner in $(VIEW_CORNERS); do \
	  ln -f $(BUILD)/final_$$corner.spef $(BUILD)/views/pcc_$$corner.spef && \
	  ln -f $(BUILD)/pcc_$$corner.lib $(BUILD)/views/pcc_$$corner.lib || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner sta -no_splash -exit flow/views_check.tcl || exit 1; \
	  done; \
	done
	for corner in $(VIEW_CORNERS); do \
	  SCAN_ENABLE_CORNER=$$corner $(OPENROAD) scripts/scan_enable.tcl 2>&1 | tee $(BUILD)/logs/scan_enable_$$corner.log || exit 1; \
	done
	ls -l $(BUILD)/views

# Show that the plain read fails on the project's own constraints, which source the sign-off helper, on a
# constraint that names a missing port, and on an output port whose ungated register launches nothing
views-selftest: views
	! VIEW_MODE=func VIEW_CORNER=SS VIEW_SDC=constraints/func.sdc sta -no_splash -exit flow/views_check.tcl
	{ cat $(BUILD)/views/pcc_func.sdc; echo 'set_load 5 [get_ports out_missing]'; } > $(BUILD)/views_bad_func.sdc
	! VIEW_MODE=func VIEW_CORNER=SS VIEW_SDC=$(BUILD)/views_bad_func.sdc sta -no_splash -exit flow/views_check.tcl
	{ cat $(BUILD)/views/pcc_shift.sdc; echo 'set_disable_timing -from CLK -to QN [get_cells {out_valid$$*}]'; } > $(BUILD)/views_bad_shift.sdc
	! VIEW_MODE=shift VIEW_CORNER=SS VIEW_SDC=$(BUILD)/views_bad_shift.sdc sta -no_splash -exit flow/views_check.tcl \
	  > $(BUILD)/logs/views_bad_shift.log 2>&1
	grep -q 'Views check: FAIL, out_valid is unconstrained' $(BUILD)/logs/views_bad_shift.log
	@echo "views-selftest: the plain read failed on the three bad constraint files, as it should"

# Clock guides of the global route against their pins' boxes, a reading with no limit
clock-guides: $(BUILD)/grt.odb
	$(OPENROAD) scripts/clock_guides.tcl

# Skew and insertion delay per sink group at each corner
clock-report: $(BUILD)/final.odb
	$(OPENROAD) scripts/clock_report.tcl

# Show that the clock report fails on a skew limit of 1 ps
clock-report-selftest: $(BUILD)/final.odb
	! CLOCK_SKEW_LIMIT=1 CLOCK_REPORT=$(BUILD)/reports/clock_report_selftest.txt $(OPENROAD) scripts/clock_report.tcl
	@echo "clock-report-selftest: the report failed on a 1 ps skew limit, as it should"

# Slew at every pin of the clock trees, one session for each corner and mode
CLOCK_SLEW_CORNERS := SS TT FF
CLOCK_SLEW_MODES := func shift
clock-slew: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	status=0; \
	for mode in $(CLOCK_SLEW_MODES); do \
	  for corner in $(CLOCK_SLEW_CORNERS); do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(OPENROAD) scripts/clock_slew.tcl 2>&1 | \
	      tee $(BUILD)/logs/clock_slew_$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Show that the slew check fails on a clock-path limit of 10 ps, and on constraints that set none
clock-slew-selftest: $(BUILD)/final.odb
	sed -E 's/^set_max_transition [0-9.]+ -clock_path/set_max_transition 10 -clock_path/' constraints/func.sdc > $(BUILD)/clock_slew_tight.sdc
	grep -q '^set_max_transition 10 -clock_path' $(BUILD)/clock_slew_tight.sdc
	! CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_SDC=$(BUILD)/clock_slew_tight.sdc \
	  CLOCK_SLEW_REPORT=$(BUILD)/reports/clock_slew_selftest_tight.txt $(OPENROAD) scripts/clock_slew.tcl
	grep -q 'Clock slew: FAIL, [1-9][0-9]* pins over the limit' $(BUILD)/reports/clock_slew_selftest_tight.txt
	grep -v '^set_max_transition.*-clock_path' constraints/func.sdc > $(BUILD)/clock_slew_unlimited.sdc
	! CLOCK_MODE=func CLOCK_CORNER=SS CLOCK_SDC=$(BUILD)/clock_slew_unlimited.sdc \
	  CLOCK_SLEW_REPORT=$(BUILD)/reports/clock_slew_selftest_unlimited.txt $(OPENROAD) scripts/clock_slew.tcl
	grep -q 'Clock slew: FAIL, .*no clock-path limit for clk' $(BUILD)/reports/clock_slew_selftest_unlimited.txt
	@echo "clock-slew-selftest: the check failed on a 10 ps limit and on no limit, as it should"

# Clock gates, the flops each covers, and a gate of its own at every memory clock pin
clock-gates: $(BUILD)/final.odb
	$(OPENROAD) scripts/clock_gates.tcl

# Show that the gate check fails when one register file's read clock goes round its gate
clock-gates-selftest: $(BUILD)/final.odb
	! GATES_BYPASS=rclk GATES_REPORT=$(BUILD)/reports/clock_gates_selftest.txt $(OPENROAD) scripts/clock_gates.tcl
	@echo "clock-gates-selftest: the check failed on a memory pin without its gate, as it should"

# Hold buffer area and SLVT share
cell-mix: $(BUILD)/final.odb
	$(OPENROAD) scripts/cell_mix.tcl

# Show that the cell mix check fails on a hold buffer limit of 0.1%
cell-mix-selftest: $(BUILD)/final.odb
	! HOLD_AREA_LIMIT=0.1 CELL_MIX_REPORT=$(BUILD)/reports/cell_mix_selftest.txt $(OPENROAD) scripts/cell_mix.tcl
	@echo "cell-mix-selftest: the check failed on a 0.1% hold buffer limit, as it should"

# Flush every scan chain of the routed netlist
scan-sim: $(BUILD)/final.odb
	BUILD=$(BUILD) tests/scan/run.sh

# Show that the flush fails when chain 0 is taken one flop longer than stitched
scan-sim-selftest: $(BUILD)/final.odb
	awk '$$1 == "chain" && $$2 == 0 {$$4 = $$4 + 1} {print}' $(BUILD)/reports/scan_chains.txt > $(BUILD)/scan_chains_bad.txt
	! BUILD=$(BUILD) WORK=$(BUILD)/scan_sim_bad CHAINS=$(BUILD)/scan_chains_bad.txt tests/scan/run.sh
	@echo "scan-sim-selftest: the flush failed on a wrong chain length, as it should"

# Four-state reset of the RTL
reset-sim:
	BUILD=$(BUILD) tests/reset/run.sh

# Show that the reset simulation fails when the core is never reset
reset-sim-selftest:
	! BUILD=$(BUILD) WORK=$(BUILD)/reset_sim_bad PLUSARGS=+skip_core_reset tests/reset/run.sh
	@echo "reset-sim-selftest: the simulation failed without a core reset, as it should"
