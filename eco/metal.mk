.PHONY: metal-source metal-synth metal-plan metal-eco metal-dry-runs metal-trial metal-clock-fault metal-clock-choice \
        metal-branch-fault

# METAL REVISION
# The patches in eco/ change a copy of the sources. The copy is synthesized with the release's script, the
# changed next-state cones are mapped again onto the spare masters alone and given the nearest free
# spares, and the base's final database is rewired on M2 to M7 in $(METAL_PIC).
METAL_DIR := build/metal
METAL_PIC := $(METAL_DIR)/pic
METAL_BASE ?= $(BUILD_DIR)
METAL_BASE_DB ?= $(METAL_BASE)/final.odb
METAL_SPARES ?= $(METAL_BASE)/reports/spare_cells.csv
METAL_PATCHES ?= $(sort $(wildcard eco/*.patch))
METAL_SOURCES = $(shell find rtl tb tests model -type f ! -name '*.pyc' | sort) design.json
METAL_LIBERTY = $(shell echo 'source flow/setup.tcl; puts [concat [kit_libs SS [lindex $$vt_flavours 0]] [macro_libs]]' | tclsh)
METAL_REACH ?= $(shell echo 'source flow/setup.tcl; puts $$spare_flop_reach' | tclsh)
# A spare flop whose clock pin moves takes a leaf buffer within 15 um. In run AA 99% of the registers sit
# within 9.4 um of their leaf buffer and the tree stage moves a leaf buffer that lies 20 um from its
# registers, so the moved pin's wire stays within the base's own leaf wires (runs/r36).
METAL_CLOCK_REACH ?= 15
METAL_ROUTE_THREADS ?= 4
metal_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json 2>/dev/null)
metal_run = mkdir -p $(1)/logs && $(2) > $(1)/logs/$(3).log 2>&1 || { tail -40 $(1)/logs/$(3).log; exit 1; }

# CELLS OF A DATABASE
$(METAL_DIR)/base_cells.csv: $(METAL_BASE_DB) eco/metal_cells.tcl eco/metal_procs.tcl
	mkdir -p $(@D)
	$(call metal_run,$(METAL_DIR),METAL_CELLS_DB=$< METAL_CELLS_CSV=$@ METAL_TAPS_CSV=$(@D)/base_taps.csv METAL_CLOCKS_CSV=$(@D)/base_clocks.csv \
	  METAL_GATES_CSV=$(@D)/base_gates.csv \
	  $(OPENROAD) eco/metal_cells.tcl,cells)

# PATCHED SOURCES AND THEIR SYNTHESIS
# $(1) is the folder, $(2) the patches in the order they apply.
# Every patch must apply in full: a rejected hunk or a patch that is already in stops the stage.
define metal_variant
$(1)/source.sha256: FORCE
	@$$(call stamp,$$(METAL_SOURCES) $(2) eco/design.py)

$(1)/design.json: $(1)/source.sha256
	rm -rf $(1)/src && mkdir -p $(1)/src
	cp -r rtl tb tests model design.json $(1)/src/
	for patch in $(abspath $(2)); do \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(1)/src -i $$$$patch || exit 1; \
	done
	python3 eco/design.py $(1)/src/design.json $$@

$(1)/synth.sha256: $(1)/design.json FORCE
	@$$(call stamp,$$(call metal_files,$(1)) $$(SETUP) flow/synth.tcl)

$(1)/synth/synth.v: $(1)/synth.sha256
	$$(call metal_run,$(1),BUILD_DIR=$(1)/synth RTL_FILES="$$(call metal_files,$(1))" TMPDIR=/tmp $$(YOSYS) -c flow/synth.tcl,synth)
endef

$(eval $(call metal_variant,$(METAL_DIR),$(METAL_PATCHES)))

# DRY RUNS
# The tone flag patch alone, the ID patch alone, a register under a clock gate (a spare flop of run AA's
# kind has to move its clock pin for it), and release 1.1's window-start change. The last is taken
# as the change from the base with tests/late_window/release_1_0_rtl.patch applied (the old netlist) to
# the base itself (the new netlist), so that its cones are the base's own.
METAL_DRY := $(METAL_DIR)/dry
$(eval $(call metal_variant,$(METAL_DRY)/tone,eco/tone_full_on_last_beat.patch))
$(eval $(call metal_variant,$(METAL_DRY)/id,eco/id_revision.patch))
$(eval $(call metal_variant,$(METAL_DRY)/window,tests/late_window/release_1_0_rtl.patch))
$(eval $(call metal_variant,$(METAL_DRY)/gated,eco/trial/weight_inverse_gated.patch))
$(eval $(call metal_variant,$(METAL_DRY)/lane,eco/trial/lane_accumulator_copy.patch))

metal-source: $(METAL_DIR)/design.json
metal-synth: $(METAL_DIR)/synth/synth.v

# CONE COMPARISON, SPARE-ONLY MAPPING AND ASSIGNMENT
# $(1) is the folder, $(2) the old netlist, $(3) the new one, $(4) the cells of the database that the
# spares are taken from, $(5) the netlist that database was built from (old or new).
define metal_plan
$(1)/patch.blif: $(2) $(3) $(4) eco/cones.py
	mkdir -p $(1)/work
	python3 eco/cones.py --liberty $$(METAL_LIBERTY) --old $(2) --new $(3) --cells $(4) --placed $(5) \
	  --work $(1)/work --report $(1)/changes.txt --patch $$@

$(1)/plan.tcl: $(1)/patch.blif $$(METAL_SPARES) $(4) eco/spares.py
	python3 eco/spares.py --liberty $$(METAL_LIBERTY) --patch $(1)/patch.blif --spares $$(METAL_SPARES) --cells $(4) \
	  --taps $$(dir $(4))base_taps.csv --clocks $$(dir $(4))base_clocks.csv --gates $$(dir $(4))base_gates.csv \
	  --clock-reach $$(METAL_CLOCK_REACH) \
	  --reach $$(METAL_REACH) --work $(1)/work --log $(1)/assignment.csv --table $(1)/table.txt --plan $$@
endef

$(eval $(call metal_plan,$(METAL_DIR),$(METAL_BASE)/synth.v,$(METAL_DIR)/synth/synth.v,$(METAL_DIR)/base_cells.csv,old))

# REWIRED DATABASE
# $(1) is the layout folder and $(2) the plan. The detailed route runs in sessions of its own: one that
# stops on a pin without access point names it, and the next removes that pin's net wire first. The pins
# on which the base's last ECO round stopped are named from the start, because a fresh session on the
# base's database stopped on the same pin after 16 minutes (runs/r36).
METAL_BLOCKED ?= $(wildcard $(METAL_BASE)/eco2_blocked.txt)
define metal_layout
$(1)/start.odb: $$(METAL_BASE_DB)
	mkdir -p $$(@D) && cp $$< $$@

$(1)/reports/start_timing.txt: $(1)/start.odb eco/metal_timing.tcl $$(SDC_FILES)
	mkdir -p $$(@D)
	$$(call metal_run,$(1),METAL_TIMING_DB=$$< METAL_TIMING_REPORT=$$@ $$(OPENROAD) eco/metal_timing.tcl,start_timing)

$(1)/metal_unrouted.odb: $(1)/start.odb $(1)/reports/start_timing.txt $(2) eco/metal_apply.tcl eco/metal_procs.tcl
	$$(call metal_run,$(1),BUILD_DIR=$(1) METAL_PLAN=$(2) METAL_SPEF=$(1)/start.spef $$(OPENROAD) eco/metal_apply.tcl,apply)

$(1)/eco2.odb: $(1)/metal_unrouted.odb eco/metal_route.tcl
	rm -f $(1)/metal_blocked.txt
	$$(if $$(METAL_BLOCKED),cat $$(METAL_BLOCKED) > $(1)/metal_blocked.txt)
	for attempt in 1 2 3 4 5; do \
	  if BUILD_DIR=$(1) ROUTE_THREADS=$$(METAL_ROUTE_THREADS) $$(OPENROAD) eco/metal_route.tcl > $(1)/logs/route_$$$$attempt.log 2>&1; \
	    then break; fi; \
	  if [ $$$$attempt -eq 5 ] || ! grep -q '^blocked: ' $(1)/logs/route_$$$$attempt.log; then \
	    tail -40 $(1)/logs/route_$$$$attempt.log; exit 1; fi; \
	done

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.gds &: $(1)/eco2.odb flow/finish.tcl
	$$(call metal_run,$(1),BUILD_DIR=$(1) $$(OPENROAD) flow/finish.tcl,finish)

$(1)/reports/metal_timing.txt: $(1)/final.odb eco/metal_timing.tcl $$(SDC_FILES)
	$$(call metal_run,$(1),METAL_TIMING_DB=$$< METAL_TIMING_REPORT=$$@ METAL_ENDPOINTS=$(1)/reports/metal_endpoints.txt \
	  $$(OPENROAD) eco/metal_timing.tcl,timing)
endef

$(eval $(call metal_layout,$(METAL_PIC),$(METAL_DIR)/plan.tcl))

metal-plan: $(METAL_DIR)/plan.tcl
	@cat $(METAL_DIR)/changes.txt $(METAL_DIR)/table.txt

metal-eco: $(METAL_PIC)/final.gds $(METAL_PIC)/reports/start_timing.txt $(METAL_PIC)/reports/metal_timing.txt
	@cat $(METAL_DIR)/table.txt $(METAL_PIC)/reports/metal_apply.txt $(METAL_PIC)/reports/metal_route.txt
	@echo "base:"; cat $(METAL_PIC)/reports/start_timing.txt
	@echo "revision:"; cat $(METAL_PIC)/reports/metal_timing.txt

# The dry runs take their cells and spares from METAL_DRY_DB, which can be a placed database of the base
# before its final one exists.
METAL_DRY_DB ?= $(METAL_BASE_DB)
$(METAL_DRY)/base_cells.csv: $(METAL_DRY_DB) eco/metal_cells.tcl eco/metal_procs.tcl
	mkdir -p $(@D)
	$(call metal_run,$(METAL_DRY),METAL_CELLS_DB=$< METAL_CELLS_CSV=$@ METAL_TAPS_CSV=$(@D)/base_taps.csv METAL_CLOCKS_CSV=$(@D)/base_clocks.csv \
	  METAL_GATES_CSV=$(@D)/base_gates.csv \
	  $(OPENROAD) eco/metal_cells.tcl,cells)

$(eval $(call metal_plan,$(METAL_DRY)/tone,$(METAL_BASE)/synth.v,$(METAL_DRY)/tone/synth/synth.v,$(METAL_DRY)/base_cells.csv,old))
$(eval $(call metal_plan,$(METAL_DRY)/id,$(METAL_BASE)/synth.v,$(METAL_DRY)/id/synth/synth.v,$(METAL_DRY)/base_cells.csv,old))
$(eval $(call metal_plan,$(METAL_DRY)/gated,$(METAL_BASE)/synth.v,$(METAL_DRY)/gated/synth/synth.v,$(METAL_DRY)/base_cells.csv,old))
$(eval $(call metal_plan,$(METAL_DRY)/lane,$(METAL_BASE)/synth.v,$(METAL_DRY)/lane/synth/synth.v,$(METAL_DRY)/base_cells.csv,old))
$(eval $(call metal_plan,$(METAL_DRY)/window,$(METAL_DRY)/window/synth/synth.v,$(METAL_BASE)/synth.v,$(METAL_DRY)/base_cells.csv,new))

# The tone flag and window-start changes must map with every gate on a spare within reach (eco/spares.py
# fails otherwise). The ID change must move exactly two pins, with no changed register and no gate. The
# register under the configuration's gate must take a free-running spare flop through the recirculating
# choice and move no clock pin. Each of the four lane registers sits two gates deep in the patched
# netlist, and its choice must select on the merged enable that the tree stage gave its gate, so this
# check holds only on a database after the tree stage.
METAL_DRY_RUNS := tone window id gated lane
metal-dry-runs: $(addsuffix /plan.tcl,$(addprefix $(METAL_DRY)/,$(METAL_DRY_RUNS)))
	@for run in $(METAL_DRY_RUNS); do \
	  echo "=== $$run"; sed -n '$$p' $(METAL_DRY)/$$run/changes.txt; cat $(METAL_DRY)/$$run/table.txt; \
	done | tee $(METAL_DRY)/dry_runs.txt
	@grep -q '^total  *0$$' $(METAL_DRY)/id/table.txt && \
	  grep -q '^changed registers 0, new registers 0, ID pins moved 2$$' $(METAL_DRY)/id/table.txt && \
	  grep -q '^spares used 0 ' $(METAL_DRY)/id/table.txt && \
	  grep -q '^flop config_sync.weight_inverse_q on clk below gate [^ ]*: spare_[0-9]*_SDFH_[0-9]* on [^ ]* (clk, free-running), choice on config_sync.apply (tap ' \
	    $(METAL_DRY)/gated/table.txt && \
	  grep -q '^clock pins moved 0 ' $(METAL_DRY)/gated/table.txt && \
	  [ $$(grep -c '^flop g_lane\[[0-3]\]\.lane_datapath\.z_inverse_q on clk below gate [^ ]* inside lane_gate\.gate: .*, choice on clock_enable_merged_[0-9]* (tap ' \
	    $(METAL_DRY)/lane/table.txt) -eq 4 ] && \
	  echo "dry runs: PASS (the ID change moves two pins and copies no cone, the gated and lane registers take their whole enable)"

# SPARE FLOP CASES
# Each case gives the mapper tables of its own in tests/cases, so no database is needed.
metal_case = rm -rf build/$(1) && mkdir -p build/$(1) && python3 eco/spares.py --liberty $(METAL_LIBERTY) \
  --patch tests/cases/$(1)/patch.blif --spares tests/cases/$(1)/spares.csv --cells tests/cases/$(1)/cells.csv \
  --taps tests/cases/$(1)/taps.csv --clocks tests/cases/$(1)/clocks.csv --gates tests/cases/$(1)/gates.csv \
  --clock-reach $(METAL_CLOCK_REACH) --reach $(METAL_REACH) --work build/$(1) --table build/$(1)/table.txt \
  --plan build/$(1)/plan.tcl > build/$(1)/spares.log 2>&1

# A new register below a clock gate whose enable the case gives, with a free pclk spare flop beside it and
# no clk spare flop within reach. The mapper must refuse the pclk flop and fail.
metal-clock-fault:
	@$(call metal_case,metal_clock_fault); status=$$?; cat build/metal_clock_fault/spares.log; \
	  [ $$status -eq 1 ] && [ ! -e build/metal_clock_fault/plan.tcl ] && \
	  grep -q '^no free spare flop for apb.status_delayed_q on clk below gate _070001_: ' build/metal_clock_fault/spares.log && \
	  grep -q 'spare_01_SDFH_0 is on pclk, another domain' build/metal_clock_fault/spares.log && \
	  echo "metal clock fault: the mapper refuses a register that no spare flop of its domain can reach, as it must"

# The same register with a free-running clk spare flop 35 um away. It must take that flop through the
# recirculating choice on its gate's enable, tapped beside the gate, and move no clock pin.
metal-clock-choice:
	@$(call metal_case,metal_clock_choice) || { cat build/metal_clock_choice/spares.log; exit 1; }; \
	  cat build/metal_clock_choice/spares.log; \
	  grep -q '^flop apb.status_delayed_q on clk below gate _070001_: spare_02_SDFH_0 on clknet_leaf_1_clk_regs (clk, free-running), choice on _001210_ (tap spare_01_BUF_0 beside _070001_)$$' \
	    build/metal_clock_choice/table.txt && \
	  grep -q '^clock pins moved 0 ' build/metal_clock_choice/table.txt && \
	  grep -q '{spare_01_BUF_0 BUFx2_ASAP7_75t_L {{A {enable _070001_ _001210_}}}' build/metal_clock_choice/plan.tcl && \
	  grep -q '^set metal_enable_taps {{spare_01_BUF_0 _070001_ _001210_}}$$' build/metal_clock_choice/plan.tcl && \
	  echo "metal clock choice: the free-running flop takes the gated register through the recirculating choice"

# A configuration register beside a spare flop on a normalization leaf, with no free-running flop within
# reach. A flop on a branch leaf loads only while that branch is enabled, so the mapper must refuse it.
metal-branch-fault:
	@$(call metal_case,metal_branch_fault); status=$$?; cat build/metal_branch_fault/spares.log; \
	  [ $$status -eq 1 ] && [ ! -e build/metal_branch_fault/plan.tcl ] && \
	  grep -q '^no free spare flop for config_sync.idle_delayed_q on clk, free-running: ' build/metal_branch_fault/spares.log && \
	  grep -q 'spare_31_SDFH_0 is on a leaf of branch gate norm_gate.gate, which the register is not below' \
	    build/metal_branch_fault/spares.log && \
	  echo "metal branch fault: the mapper refuses a branch-leaf flop to a register outside that branch, as it must"

# TRIAL OF SPARE FLOPS, A SPARE TIE AND AN ID BIT
# One register more on the idle status path takes a free-running spare flop, one more under the
# configuration's clock gate takes a free-running spare flop through the recirculating choice, a clear of
# the configuration acknowledge in shift takes a spare tie, and the ID change moves two pins. The bench
# takes the ID change alone, since the tone revision's bench patch also moves the tone link's bound. The
# trial is laid out like the revision, from the same base database.
METAL_TRIAL := build/metal_trial
METAL_TRIAL_PATCHES := eco/trial/idle_pipeline.patch eco/trial/acknowledge_scan_clear.patch eco/trial/weight_inverse_gated.patch \
  eco/id_revision.patch eco/trial/id_bench.patch
$(eval $(call metal_variant,$(METAL_TRIAL),$(METAL_TRIAL_PATCHES)))
$(eval $(call metal_plan,$(METAL_TRIAL),$(METAL_BASE)/synth.v,$(METAL_TRIAL)/synth/synth.v,$(METAL_DIR)/base_cells.csv,old))
$(eval $(call metal_layout,$(METAL_TRIAL)/pic,$(METAL_TRIAL)/plan.tcl))

metal-trial: $(METAL_TRIAL)/pic/final.gds $(METAL_TRIAL)/pic/reports/metal_timing.txt
	@cat $(METAL_TRIAL)/changes.txt $(METAL_TRIAL)/table.txt $(METAL_TRIAL)/pic/reports/metal_apply.txt \
	  $(METAL_TRIAL)/pic/reports/metal_route.txt
	@cat $(METAL_TRIAL)/pic/reports/metal_timing.txt
