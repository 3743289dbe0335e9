SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build/pic
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export BUILD_DIR RTL_FILES FLOW_HOME

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit -threads 4
SIGNOFF ?= signoff
SDC_FILES := $(wildcard constraints/*.sdc)
SETUP := flow/setup.tcl
SESSION := flow/setup.tcl flow/session.tcl

.PHONY: all synth floorplan pdn global place image image-final ci ci-function ci-layout front early check-floorplan check-floorplan-fault \
        model-test frame-table frame-table-fault reset-x reset-x-fault feed-points feed-points-check \
        signoff signoff-run check-final scan-shift scan-shift-fault clean FORCE

all: place

# STAGE INPUTS
# A stage reruns only when the sha256 of its inputs changes, so a touched file with the same content or a
# rebuilt earlier stage with the same result costs nothing. The report procedures in flow/report.tcl are
# left out on purpose: a new report format does not rebuild the design. The new sum is written under
# the shell's process number, because make signoff runs several makes side by side over the same stamps.
stamp = mkdir -p $(@D) && sha256sum $(1) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
run = mkdir -p $(BUILD_DIR)/logs && $(1) > $(BUILD_DIR)/logs/$(2).log 2>&1 || { tail -40 $(BUILD_DIR)/logs/$(2).log; exit 1; }

$(BUILD_DIR)/synth.sha256: FORCE
	@$(call stamp,$(RTL_FILES) $(SETUP) flow/synth.tcl)

$(BUILD_DIR)/floorplan.sha256: $(BUILD_DIR)/synth.v FORCE
	@$(call stamp,$< $(SESSION) flow/floorplan.tcl $(SDC_FILES))

$(BUILD_DIR)/pdn.sha256: $(BUILD_DIR)/floorplan.odb FORCE
	@$(call stamp,$< $(SESSION) flow/pdn.tcl $(SDC_FILES))

$(BUILD_DIR)/global.sha256: $(BUILD_DIR)/pdn.odb FORCE
	@$(call stamp,$< $(BUILD_DIR)/unscanned.txt $(SESSION) flow/scan.tcl flow/global.tcl $(SDC_FILES))

$(BUILD_DIR)/placed.sha256: $(BUILD_DIR)/global.odb FORCE
	@$(call stamp,$< $(SESSION) flow/place.tcl $(SDC_FILES))

# STAGES
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.sha256
	$(call run,$(YOSYS) -c flow/synth.tcl,synth)
	@cat $(BUILD_DIR)/reports/synth_units.txt

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.sha256
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.sha256
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD_DIR)/global.odb: $(BUILD_DIR)/global.sha256
	$(call run,$(OPENROAD) flow/global.tcl,global)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/placed.sha256
	$(call run,$(OPENROAD) flow/place.tcl,place)

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global: $(BUILD_DIR)/global.odb
place: $(BUILD_DIR)/placed.odb

# CLOCK TREE, ROUTING AND FINISHING
include flow/back_end.mk

# HAND-OFF VIEWS
include flow/views.mk

# PICTURES
# The GUI draws into a virtual display.
image: $(BUILD_DIR)/placed.odb
	$(call run,xvfb-run -a openroad -no_init -gui flow/image.tcl,image)
	cp $(BUILD_DIR)/layout.png doc/layout.png

image-final: $(BUILD_DIR)/final.odb
	$(call run,IMAGE_STAGE=final xvfb-run -a openroad -no_init -gui flow/image.tcl,image_final)
	cp $(BUILD_DIR)/layout.png doc/layout.png

# CHECKS
check-floorplan: $(BUILD_DIR)/global.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The faulty settings must fail the check on the items they break. A pass, a crash or another failure is
# an error here.
check-floorplan-fault: $(BUILD_DIR)/global.odb
	@FLOORPLAN_DB=$< FLOORPLAN_SETTINGS=tests/faults/floorplan_settings.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/logs/check_floorplan_fault.log 2>&1; status=$$?; cat $(BUILD_DIR)/logs/check_floorplan_fault.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL   settings.aspect" $(BUILD_DIR)/logs/check_floorplan_fault.log && \
	  grep -q "^FAIL   settings.routing_layers" $(BUILD_DIR)/logs/check_floorplan_fault.log && \
	  echo "the floorplan check fails on the faulty settings, as it must"

front:
	$(SIGNOFF) run signoff/pic.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/front

# MODEL AND FRAME TABLE
model-test:
	python3 -m pytest -q model

frame-table:
	python3 scripts/check_frame_table.py doc/frame_table.csv

# The broken table must fail the check on its rules, so a pass or a crash here is an error.
frame-table-fault:
	@python3 scripts/check_frame_table.py tests/faults/frame_table_broken.csv > build/frame_table_fault.log 2>&1; \
	  status=$$?; cat build/frame_table_fault.log; \
	  [ $$status -eq 1 ] && grep -q "^frame table: FAIL" build/frame_table_fault.log

# FOUR-STATE RESET SIMULATION
reset-x:
	scripts/run_reset_x.sh build/reset_x

# Each fault patch must make the run fail on an unknown output. A pass, or a failure to build, is an error.
reset-x-fault:
	@for patch in tests/faults/reset_x_no_reset.patch tests/faults/reset_x_gate_shut.patch; do \
	  scripts/run_reset_x.sh --patch $$patch build/reset_x_fault > build/reset_x_fault.log 2>&1; \
	  status=$$?; cat build/reset_x_fault.log; \
	  [ $$status -ne 0 ] && grep -q "^reset_x: FAIL in .* unknown" build/reset_x_fault.log || exit 1; \
	done

early: $(BUILD_DIR)/global.odb
	$(SIGNOFF) run signoff/pic.toml --early $< --out build/ci/early

# CI
# Two lanes run side by side: the function checks and the layout through global placement. Every step runs
# even when an earlier one failed, so one run reports every failure.
FUNCTION_STEPS := front model-test frame-table frame-table-fault reset-x reset-x-fault
LAYOUT_STEPS := global early check-floorplan check-floorplan-fault

ci-function ci-layout:
	@mkdir -p build/ci; : > build/ci/$@.result; \
	for step in $(if $(filter ci-function,$@),$(FUNCTION_STEPS),$(LAYOUT_STEPS)); do \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then echo "passed $$step" >> build/ci/$@.result; \
	  else echo "failed $$step" >> build/ci/$@.result; fi; \
	  echo "=== $$step"; tail -25 build/ci/$$step.log; \
	done

ci:
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout; \
	cat build/ci/ci-function.result build/ci/ci-layout.result; \
	passed=$$(cat build/ci/ci-*.result | grep -c '^passed'); failed=$$(cat build/ci/ci-*.result | grep -c '^failed'); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# SCAN SHIFT SIMULATION
scan-shift: $(BUILD_DIR)/final.v
	scripts/run_scan_shift.sh $< $(BUILD_DIR)/reports/scan_chains.txt $(BUILD_DIR)/scan_shift

# The fault makes chain 5 skip one flop, so the run must fail on chain 5 alone, with the pattern one edge
# early. A pass, a build error or a failure of another chain is an error here.
scan-shift-fault: $(BUILD_DIR)/final.v
	@mkdir -p $(BUILD_DIR)/scan_shift_fault
	python3 tests/faults/scan_shift_skipped_flop.py $< $(BUILD_DIR)/scan_shift_fault/final.v
	@log=$(BUILD_DIR)/scan_shift_fault/run.log; length=$$(awk '$$2 == 5 { print $$6 }' $(BUILD_DIR)/reports/scan_chains.txt); \
	  scripts/run_scan_shift.sh $(BUILD_DIR)/scan_shift_fault/final.v $(BUILD_DIR)/reports/scan_chains.txt \
	    $(BUILD_DIR)/scan_shift_fault/run > $$log 2>&1; status=$$?; cat $$log; \
	  [ $$status -eq 1 ] && grep -q "^chain 5: $$length flops, FAIL .* shows after $$((length - 1)) edges" $$log && \
	  [ $$(grep -c '^chain [0-9]*: [0-9]* flops, PASS' $$log) -eq 15 ]

# POWER FEED POINTS
# The [power] sources in signoff/pic.toml are generated from the grid. The check fails when the grid has
# moved under them.
feed-points: $(BUILD_DIR)/pdn.odb
	@FEED_DB=$< $(OPENROAD) scripts/feed_points.tcl 2>&1 | grep -E '^(# V|sources)'

feed-points-check: $(BUILD_DIR)/pdn.odb
	@FEED_DB=$< $(OPENROAD) scripts/feed_points.tcl 2>&1 | grep -E '^(# V|sources)' > $(BUILD_DIR)/feed_points.toml
	@grep -E '^(# V|sources)' signoff/pic.toml | diff - $(BUILD_DIR)/feed_points.toml && \
	  echo "the feed points in signoff/pic.toml match the grid"

# SIGN-OFF
# The whole flow from a clean checkout, the sign-off command and the project's own checks. Every step runs
# even when an earlier one failed, so one run lists every miss. The groups on one line run side by side,
# each in order; the views come last, because they copy the sign-off and clock reports. The result of
# each step stands in $(BUILD_DIR)/signoff.result and its log beside it.
SIGNOFF_GROUPS := signoff-run \
                  clock-report,clock-report-fault \
                  scan-shift,scan-shift-fault \
                  check-final,reset-x,reset-x-fault,feed-points-check
SIGNOFF_LAST := views views-fault

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff-run: $(BUILD_DIR)/final.gds
	$(SIGNOFF) run signoff/pic.toml -j 8 $(SIGNOFF_FLAGS)

check-final: $(BUILD_DIR)/final.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

run_step = if $(MAKE) --no-print-directory $(1) > $(BUILD_DIR)/signoff-logs/$(1).log 2>&1; \
	then echo "passed $(1)" >> $(BUILD_DIR)/signoff.result; else echo "failed $(1)" >> $(BUILD_DIR)/signoff.result; fi

signoff: $(BUILD_DIR)/final.gds
	@mkdir -p $(BUILD_DIR)/signoff-logs; : > $(BUILD_DIR)/signoff.result; \
	for group in $(SIGNOFF_GROUPS); do \
	  ( for step in $${group//,/ }; do $(call run_step,$$step); done ) & \
	done; wait; \
	for step in $(SIGNOFF_LAST); do $(call run_step,$$step); done; \
	for log in $(BUILD_DIR)/signoff-logs/*.log; do echo "=== $$log"; tail -15 $$log; done; \
	cat $(BUILD_DIR)/signoff.result; \
	! grep -q '^failed' $(BUILD_DIR)/signoff.result

clean:
	rm -rf $(BUILD_DIR)

FORCE:
