# Paired-carrier echo canceller

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

BUILD ?= build/pcc
THREADS := 12
# The detailed route alone runs on 14 threads, as run route7's did; the thread count is in no stage key, and a
# router's result may follow it
ROUTE_THREADS := 14
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(RTL)

# Stage keys, a hash of each stage's inputs and of the key before it
hash = $(shell cat $(1) | sha256sum | cut -c1-16)
SYNTH_KEY := $(call hash,flow/synth.tcl flow/config.tcl flow/pcc_clock_gate.v design.json $(RTL))
FLOORPLAN_KEY := $(SYNTH_KEY)-$(call hash,flow/floorplan.tcl flow/config.tcl flow/common.tcl)
PDN_KEY := $(FLOORPLAN_KEY)-$(call hash,flow/pdn.tcl flow/config.tcl flow/common.tcl signoff/pcc_bumps.toml)
SCAN_KEY := $(PDN_KEY)-$(call hash,flow/scan.tcl flow/config.tcl flow/common.tcl)
PLACE_KEY := $(SCAN_KEY)-$(call hash,flow/place.tcl flow/config.tcl flow/common.tcl constraints/func.sdc)

# Run a stage unless its output exists and was built from the same key
define stage
@mkdir -p $(BUILD)/logs
@if [ -f $@ ] && [ "$$(cat $@.key 2>/dev/null)" = "$(2)" ]; then \
  echo "$(1): $@ is up to date"; \
else \
  echo "$(1): building $@"; rm -f $@.key; \
  $(3) 2>&1 | tee $(BUILD)/logs/$(1).log && echo "$(2)" > $@.key; \
fi
endef

.PHONY: synth floorplan pdn scan place ci-flow check-floorplan check-floorplan-selftest check-floorplan-final early picture layout-picture lint ci \
  signoff unit reset-port FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.v: FORCE
	$(call stage,synth,$(SYNTH_KEY),yosys -c flow/synth.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/synth.v FORCE
	$(call stage,floorplan,$(FLOORPLAN_KEY),$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb FORCE
	$(call stage,pdn,$(PDN_KEY),$(OPENROAD) flow/pdn.tcl)

$(BUILD)/scan.odb: $(BUILD)/pdn.odb FORCE
	$(call stage,scan,$(SCAN_KEY),$(OPENROAD) flow/scan.tcl)

$(BUILD)/place.odb: $(BUILD)/scan.odb FORCE
	$(call stage,place,$(PLACE_KEY),$(OPENROAD) flow/place.tcl)

# Flow through global placement and scan stitching, failing on unconstrained endpoints, constraints that match
# nothing, illegal memories or unconnected supplies
ci-flow: $(BUILD)/place_global.odb

$(BUILD)/place_global.odb: $(BUILD)/scan.odb FORCE
	$(call stage,place_global,$(PLACE_KEY),PLACE_STOP=global $(OPENROAD) flow/place.tcl)

# Floorplan and scan targets on the placed database
PLACED ?= $(BUILD)/place_global.odb
check-floorplan: $(PLACED)
	PLACED=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl

# Show that the floorplan check fails on a bad database
check-floorplan-selftest: $(PLACED)
	PLACED=$(PLACED) BAD=$(BUILD)/bad_floorplan.odb $(OPENROAD) tests/cases/bad_floorplan.tcl
	! PLACED=$(BUILD)/bad_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check-floorplan-selftest: the check failed on the bad database, as it should"

# Constraints and taps before routing
early: $(PLACED)
	signoff run signoff/pcc.toml --early $(PLACED)

# Floorplan picture of the final layout: cells coloured by unit, memories dark, the clock trunk in black
picture: $(BUILD)/final.odb
	PLACED=$(BUILD)/final.odb PICTURE=runs/pcc_floorplan.png $(OPENROAD) scripts/place_picture.tcl

# Picture of the final layout from its GDS
layout-picture: $(BUILD)/final.odb
	LAYOUT=$(BUILD)/final.gds PICTURE=runs/pcc_final.png $(PYTHON_EXE) scripts/layout_picture.py

# RTL lint with the memory models. Unused signals are allowed, since the RTL leaves scan_in unread until
# placement stitches the chains, and each unit publishes a latency that only the top reads.
lint:
	verilator --lint-only -Wall -Wno-UNUSED --top-module pcc $(RTL) models/*.v

# Checks run on every landing
ci:
	scripts/ci.sh

include flow/post.mk

# Whole sign-off from the final layout, with the project's own checks run beside it; every step runs and any
# failure fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := scan-sim scan-sim-selftest reset-sim reset-sim-selftest clock-report clock-report-selftest \
  clock-slew clock-slew-selftest clock-gates clock-gates-selftest cell-mix cell-mix-selftest check-floorplan-final
signoff: $(BUILD)/final.odb
	status=0; \
	$(MAKE) -k -j 4 $(OWN_CHECKS) > $(BUILD)/logs/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/pcc.toml $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/logs/own_checks.log; \
	exit $$status

# Floorplan rules on the final layout
check-floorplan-final: $(BUILD)/final.odb
	PLACED=$(BUILD)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# Unit testbenches
UNITS := refbuf rotator filter lockdet sequencer predictor echo regport memclock
unit:
	tests/unit/run.sh $(UNITS)

# Register port across core resets of the minimum length, against reads and writes offered in every cycle
reset-port:
	tests/extra/reset_port.sh

# Show that the memory clock test fails on ring file 5's read clock, and on nothing else, with that
# file's read gate held open
memclock-selftest:
	out=$${UNIT_BUILD:-build/unit}/memclock_open; \
	! UNIT_BUILD=$$out UNIT_FLAGS=+define+MEMCLOCK_FORCE_OPEN=5 tests/unit/run.sh memclock && \
	for log in $$out/memclock/run_*.log; do \
	  grep -q "^FAIL u_refbuf.ring\[5\].regfile rclk:" $$log && grep -qx "30 passed, 1 failed" $$log || exit 1; \
	done && \
	echo "memclock-selftest: the test failed on ring file 5's read clock alone, as it should"

