.PHONY: eco-source eco-synth eco-cones eco-final eco-repeat eco-repeat-fault eco-scan-shift eco-check-final \
        eco-clock-report eco-views

# FUNCTIONAL ECO
# The patches in eco/ change a copy of the sources. The copy is synthesized with the release's script, the
# changed cones are copied into the release database, and the result is routed and finished in
# $(ECO_PIC), beside the release build that it starts from.
ECO_DIR := build/eco
ECO_PIC := $(ECO_DIR)/pic
ECO_RELEASE ?= $(BUILD_DIR)
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF_DIR ?= build/signoff/eco
ECO_SOURCES = $(shell find rtl tb tests model -type f ! -name '*.pyc' | sort) design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
ECO_LIBERTY = $(shell echo 'source flow/setup.tcl; puts [concat [kit_libs SS [lindex $$vt_flavours 0]] [macro_libs]]' | tclsh)
eco_run = mkdir -p $(ECO_DIR)/logs && $(1) > $(ECO_DIR)/logs/$(2).log 2>&1 || { tail -40 $(ECO_DIR)/logs/$(2).log; exit 1; }

# STAGE INPUTS
$(ECO_DIR)/source.sha256: FORCE
	@[ -n "$(ECO_PATCHES)" ] || { echo "no patch in eco/"; exit 1; }
	@$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) eco/design.py)

$(ECO_DIR)/synth.sha256: $(ECO_DIR)/design.json FORCE
	@$(call stamp,$(ECO_RTL_FILES) $(SETUP) flow/synth.tcl)

$(ECO_DIR)/cones.sha256: $(ECO_DIR)/synth/synth.v $(ECO_RELEASE)/synth.v FORCE
	@$(call stamp,$(ECO_DIR)/synth/synth.v $(ECO_RELEASE)/synth.v eco/cones.py)

$(ECO_PIC)/extract.sha256: $(ECO_PIC)/start.odb FORCE
	@$(call stamp,$< $(SETUP) flow/session.tcl flow/names.tcl eco/extract.tcl $(SDC_FILES))

$(ECO_PIC)/apply.sha256: $(ECO_PIC)/start.odb $(ECO_PIC)/eco_before.spef $(ECO_DIR)/patch.tcl FORCE
	@$(call stamp,$(ECO_PIC)/start.odb $(ECO_PIC)/eco_before.spef $(ECO_DIR)/patch.tcl \
	  $(ECO_RELEASE)/reports/scan_chains.txt $(SESSION) flow/names.tcl eco/apply.tcl $(SDC_FILES))

$(ECO_PIC)/final.sha256: $(ECO_PIC)/eco.odb FORCE
	@$(call stamp,$< $(SESSION) flow/names.tcl flow/finish.tcl $(SDC_FILES))

# PATCHED SOURCES
# Every patch must apply in full. A rejected hunk or a patch that is already in stops the stage.
$(ECO_DIR)/design.json: $(ECO_DIR)/source.sha256
	rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src
	cp -r rtl tb tests model design.json $(ECO_DIR)/src/
	for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR)/src -i $$patch || exit 1; \
	done
	python3 eco/design.py $(ECO_DIR)/src/design.json $@

# SYNTHESIS
$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth.sha256
	$(call eco_run,BUILD_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl,synth)

# CHANGED CONES
$(ECO_DIR)/patch.tcl: $(ECO_DIR)/cones.sha256
	python3 eco/cones.py --liberty $(ECO_LIBERTY) --old $(ECO_RELEASE)/synth.v --new $(ECO_DIR)/synth/synth.v \
	  --work $(ECO_DIR) --patch $@ --report $(ECO_DIR)/changes.txt

# RELEASE DATABASE
$(ECO_PIC)/start.odb: $(ECO_RELEASE)/final.odb
	mkdir -p $(@D) && cp $< $@

$(ECO_PIC)/eco_before.spef: $(ECO_PIC)/extract.sha256
	$(call eco_run,BUILD_DIR=$(ECO_PIC) $(OPENROAD) eco/extract.tcl,extract)

# EDIT, PLACE, REPAIR AND ROUTE
# The detailed route's markers at each iteration come from the router's own lines in the log.
$(ECO_PIC)/eco.odb: $(ECO_PIC)/apply.sha256
	$(call eco_run,BUILD_DIR=$(ECO_PIC) ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_CHAINS=$(ECO_RELEASE)/reports/scan_chains.txt \
	  $(OPENROAD) eco/apply.tcl,apply)
	@awk '/DRT-0195\] Start / { label = $$0; sub(/.*Start /, "", label); sub(/\.$$/, "", label) } \
	  /DRT-0199\]   Number of violations = / { count = $$NF; sub(/\.$$/, "", count); print "detailed route, " label ": " count " markers" }' \
	  $(ECO_DIR)/logs/apply.log | tee -a $(ECO_PIC)/reports/eco_figures.txt
	@grep -q '^detailed route, .*iteration: [0-9]* markers' $(ECO_PIC)/reports/eco_figures.txt || { echo "no detailed route iteration in the log"; exit 1; }

# FINISH
$(ECO_PIC)/final.odb $(ECO_PIC)/final.def $(ECO_PIC)/final.v $(ECO_PIC)/final.gds &: $(ECO_PIC)/final.sha256
	$(call eco_run,BUILD_DIR=$(ECO_PIC) $(OPENROAD) flow/finish.tcl,finish)

eco-source: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/synth/synth.v
eco-cones: $(ECO_DIR)/patch.tcl
	@cat $(ECO_DIR)/changes.txt
eco-final: $(ECO_PIC)/final.gds
	@cat $(ECO_PIC)/reports/eco_figures.txt

# REPEATABLE SYNTHESIS
# The release RTL synthesized again must give the release netlist byte for byte, and the cone comparison
# must find every register equal on it.
eco-repeat: $(ECO_RELEASE)/synth.v
	$(call eco_run,BUILD_DIR=$(ECO_DIR)/release_synth TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl,release_synth)
	cmp $(ECO_DIR)/release_synth/synth.v $<
	python3 eco/cones.py --liberty $(ECO_LIBERTY) --old $< --new $(ECO_DIR)/release_synth/synth.v --work $(ECO_DIR) --expect-equal

# The patched netlist must fail the same comparison, so a pass or a crash here is an error.
eco-repeat-fault: $(ECO_DIR)/synth/synth.v $(ECO_RELEASE)/synth.v
	@python3 eco/cones.py --liberty $(ECO_LIBERTY) --old $(ECO_RELEASE)/synth.v --new $< --work $(ECO_DIR) --expect-equal \
	  > $(ECO_DIR)/logs/repeat_fault.log 2>&1; status=$$?; cat $(ECO_DIR)/logs/repeat_fault.log; \
	  [ $$status -eq 1 ] && grep -q '^cones: the netlists differ' $(ECO_DIR)/logs/repeat_fault.log

# RELEASE CHECKS ON THE ECO DATABASE
eco-scan-shift: $(ECO_PIC)/final.v
	scripts/run_scan_shift.sh $< $(ECO_PIC)/reports/scan_chains.txt $(ECO_PIC)/scan_shift

eco-check-final: $(ECO_PIC)/final.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

eco-clock-report: $(ECO_PIC)/final.odb
	@mkdir -p $(ECO_PIC)/reports
	REPORT_DB=$< $(OPENROAD) scripts/report_clock_and_ports.tcl | tee $(ECO_PIC)/reports/clock_and_ports.txt

# The view rules take final.odb from the release stages, which in $(ECO_PIC) would rebuild the whole flow,
# so the finished files are taken as they are. The views copy the clock report and the ECO's sign-off
# report, which their own runs make first.
eco-views: $(ECO_PIC)/final.gds
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_PIC) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) \
	  $(addprefix -o $(ECO_PIC)/final.,odb def v gds) views
