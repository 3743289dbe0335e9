SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD_DIR ?= build/pic
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export BUILD_DIR RTL_FILES FLOW_HOME

YOSYS ?= yosys
export YOSYS_MAX_THREADS := 4
OPENROAD ?= openroad -no_init -exit -threads 4
SIGNOFF ?= signoff
SDC_FILES := $(wildcard constraints/*.sdc)
SETUP := flow/setup.tcl
SESSION := flow/setup.tcl flow/session.tcl flow/report.tcl flow/clock.tcl

.PHONY: all synth floorplan pdn global place image image-final ci front early check-floorplan check-floorplan-fault \
        model-test frame-table frame-table-fault reset-x reset-x-fault norm-unit norm-unit-fault blend-unit blend-unit-fault \
        mutant-proofs mutant-proofs-fault \
        mutant-proofs-hold mutant-proofs-hold-fault mutant-proofs-noise mutant-proofs-noise-fault \
        mutant-proofs-reest mutant-proofs-reest-fault mutant-proofs-seq96-gate mutant-proofs-seq96-gate-fault \
        feed-points feed-points-check outline scan-shift-spare-fault check-floorplan-spare-fault check-floorplan-tie-fault check-floorplan-flop-fault \
        check-floorplan-flop-clock-fault \
        metal-signoff-run metal-scan-shift metal-check-final metal-clock-report metal-views \
        signoff signoff-run check-final scan-shift scan-shift-fault clean FORCE

all: place

# STAGE INPUTS
# A stage reruns only when the sha256 of its inputs changes, so a touched file with the same content or a
# rebuilt earlier stage with the same result costs nothing. flow/report.tcl is an input of every stage,
# because the tree and ECO stages decide on the latencies that it reports. The new sum is written under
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
	@$(call stamp,$< $(BUILD_DIR)/unscanned.txt $(SESSION) flow/scan.tcl flow/spares.tcl flow/global.tcl $(SDC_FILES))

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

# LATE WINDOW CASE
include tests/late_window/late_window.mk

# METAL REVISION
include eco/metal.mk

# PICTURES
# The GUI draws into a virtual display.
image: $(BUILD_DIR)/placed.odb
	$(call run,xvfb-run -a openroad -no_init -gui flow/image.tcl,image)
	cp $(BUILD_DIR)/layout.png doc/layout.png

image-final: $(BUILD_DIR)/final.odb
	$(call run,IMAGE_STAGE=final xvfb-run -a openroad -no_init -gui flow/image.tcl,image_final)
	cp $(BUILD_DIR)/layout.png doc/layout.png

# OUTLINE
# The die size for flow/setup.tcl at the RTL freeze, from the synthesized netlist or from CELL_AREA in um2.
outline:
	@$(if $(CELL_AREA),CELL_AREA=$(CELL_AREA),OUTLINE_NETLIST=$(BUILD_DIR)/synth.v) $(OPENROAD) scripts/outline.tcl 2>&1 | \
	  grep -vE '^(OpenROAD|Features|This program|Components|\[INFO|\[WARNING)'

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

# The fault takes four spare clusters out, so the reach must fail. A pass or a crash is an error here.
check-floorplan-spare-fault: $(BUILD_DIR)/global.odb
	@FLOORPLAN_DB=$< FLOORPLAN_EDIT=tests/faults/spares_missing_cluster.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/logs/check_floorplan_spare_fault.log 2>&1; status=$$?; cat $(BUILD_DIR)/logs/check_floorplan_spare_fault.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL   spares.reach" $(BUILD_DIR)/logs/check_floorplan_spare_fault.log && \
	  echo "the floorplan check fails without the four clusters, as it must"

check-floorplan-flop-fault: $(BUILD_DIR)/global.odb
	@FLOORPLAN_DB=$< FLOORPLAN_EDIT=tests/faults/spare_flop_output_used.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/logs/check_floorplan_flop_fault.log 2>&1; status=$$?; cat $(BUILD_DIR)/logs/check_floorplan_flop_fault.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL   spares.cells.*spare_05_SDFH_0 drives spare_05_INV_0/A, not a scan input" \
	    $(BUILD_DIR)/logs/check_floorplan_flop_fault.log && \
	  echo "the floorplan check fails on a spare flop that drives a functional pin, as it must"

check-floorplan-flop-clock-fault: $(BUILD_DIR)/global.odb
	@FLOORPLAN_DB=$< FLOORPLAN_EDIT=tests/faults/spare_flops_undecided.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/logs/check_floorplan_flop_clock_fault.log 2>&1; status=$$?; cat $(BUILD_DIR)/logs/check_floorplan_flop_clock_fault.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL   spares.flop_clocks.*1 on a gated clock of clk" $(BUILD_DIR)/logs/check_floorplan_flop_clock_fault.log && \
	  grep -q "^FAIL   spares.flop_clocks.*free clk 1000000000.0 um" $(BUILD_DIR)/logs/check_floorplan_flop_clock_fault.log && \
	  echo "the floorplan check fails on a spare flop behind a synthesis gate and on clk without free-running spare flops, as it must"

check-floorplan-tie-fault: $(BUILD_DIR)/global.odb
	@FLOORPLAN_DB=$< FLOORPLAN_EDIT=tests/faults/spares_open_ties.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD_DIR)/logs/check_floorplan_tie_fault.log 2>&1; status=$$?; cat $(BUILD_DIR)/logs/check_floorplan_tie_fault.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL   spares.cells.*drives no net" $(BUILD_DIR)/logs/check_floorplan_tie_fault.log && \
	  grep -q "^FAIL   spares.revision_ties.*drives no net" $(BUILD_DIR)/logs/check_floorplan_tie_fault.log && \
	  echo "the floorplan check fails on ties that drive no net, as it must"

front:
	$(SIGNOFF) run signoff/pic.toml --only lock,design,bench,coverage,mutants -j $(CI_FRONT_JOBS) --out build/ci/front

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

# NORMALIZATION UNIT TEST
# The reciprocal over every m16 and the ends of every exponent, and the unit's beats and powers at the
# rounding and saturation edges and on random tones, against the model.
norm-unit:
	scripts/run_unit_bench.sh norm build/norm_unit

# Each fault must fail its own bench: a refine sum that drops the carry into column 31, and beat and SINR
# saturation decided without the carry of the rounding half. A pass, or a failure to build, is an error.
norm-unit-fault:
	@for fault in low_carry:recip beat_half:norm sinr_half:norm; do \
	  scripts/run_unit_bench.sh --patch tests/faults/norm_unit_$${fault%%:*}.patch norm build/norm_unit_fault \
	    > build/norm_unit_fault.log 2>&1; status=$$?; cat build/norm_unit_fault.log; \
	  [ $$status -eq 1 ] && grep -q "^$${fault##*:}_unit: FAIL [0-9]* errors" build/norm_unit_fault.log || exit 1; \
	done

# BLEND UNIT TEST
# The blend against the model over its operand ranges, with the corrections of 2^20 + 9 that a truncating
# clip turns into 9, the 16-bit saturation and rounding edges, every exponent and the guard.
blend-unit:
	scripts/run_unit_bench.sh blend build/blend_unit

# The clip that keeps 20 bits by truncation must fail the bench on the R40 corrections. A pass, or a
# failure to build, is an error.
blend-unit-fault:
	@scripts/run_unit_bench.sh --patch tests/faults/blend_unit_truncated_clip.patch blend build/blend_unit_fault \
	  > build/blend_unit_fault.log 2>&1; status=$$?; cat build/blend_unit_fault.log; \
	  [ $$status -eq 1 ] && grep -q "^blend_unit: FAIL [0-9]* errors" build/blend_unit_fault.log && \
	  grep -q "^blend_unit: cycle [0-9]*: RB 0 entry 0 (antenna 0, layer 0): I 9 Q -9, model I 32767 Q -32768" \
	    build/blend_unit_fault.log

# MUTANT PROOFS
# Survivors of the mutant check that are equivalent in pic, proved on the units around them (runs/r15,
# runs/r34).
comma := ,
space := $(subst ,, )
list = $(subst $(space),$(comma),$(strip $(1)))

mutant-proofs:
	tests/mutants/prove_mutant.py --blocks config_sync,seq --patch tests/mutants/seq_passes_cycle10.patch \
	  --differ seq.passes_q --invariants tests/mutants/seq_passes_cycle10.sv build/mutant_proofs/seq_passes_cycle10

# Mutant 0 swaps the two soft-mean holds of every lane. The lane multipliers are shared with two register
# stages, and the products and z are compared only where the register file, the correlation or
# normalization takes them. The proof takes about 4 minutes, so it stays out of CI.
HOLD_DIFFER := seq.loaded_hold_q seq.next_q seq.current_q seq.previous_q seq.y_hold_q seq.hold_index_q \
  $(foreach lane,0 1 2 3,$(addprefix g_lane[$(lane)].lane_datapath.,y_hold_q hold_index_q hold_q corner_first_q \
  corner_second_q product_q z_q))
HOLD_SHARED := $(addprefix g_lane.lane_datapath.,ac_mult:2 bd_mult:2 ad_mult:2 bc_mult:2)
mutant-proofs-hold:
	tests/mutants/prove_mutant.py --blocks seq,lane_gate,g_lane --patch tests/mutants/seq_loaded_hold_reset.patch \
	  --differ '$(call list,$(HOLD_DIFFER))' --share $(call list,$(HOLD_SHARED)) \
	  --qualify 'product=write_enable[0]&write_sum|corr_valid,z=z_valid' \
	  --invariants tests/mutants/seq_loaded_hold_reset.sv --depth 2 build/mutant_proofs/seq_loaded_hold_reset

# Mutant 0 with one more change, tone_load set by reset, must be found different on the same
# cut, sharing and invariants as its proof.
mutant-proofs-hold-fault:
	@mkdir -p build; tests/mutants/prove_mutant.py --blocks seq,lane_gate,g_lane \
	  --patch tests/mutants/seq_loaded_hold_reset_fault.patch --differ '$(call list,$(HOLD_DIFFER))' \
	  --share $(call list,$(HOLD_SHARED)) --qualify 'product=write_enable[0]&write_sum|corr_valid,z=z_valid' \
	  --invariants tests/mutants/seq_loaded_hold_reset.sv --depth 2 build/mutant_proofs/seq_loaded_hold_reset_fault \
	  > build/mutant_proofs_hold_fault.log 2>&1; status=$$?; \
	  cat build/mutant_proofs_hold_fault.log; [ $$status -eq 2 ] && grep -q "^prove_mutant: DIFFERENT" build/mutant_proofs_hold_fault.log

# Mutant 92 takes the noise in every normalization step but step 3. The denominator and the reciprocal
# pipeline load in every cycle, so they are compared under their valid bits, and the beats under
# beat_valid. The proof takes about 3 minutes, so it stays out of CI.
NOISE_DIFFER := $(addprefix norm.,noise_q denominator_q) $(addprefix norm.reciprocal.,exponent normal_fraction_q \
  seed_q seed_fraction_q estimate_sum_q estimate_carry_q estimate_seed_q estimate_q deviation_seed_q refine_sum_q \
  refine_carry_q mantissa)
NOISE_SHARED := $(addprefix norm.,product_in_phase product_quadrature total_in_phase_rows total_quadrature_rows \
  total_in_phase total_quadrature power_rows power_adder others_tree others_adder) \
  $(addprefix norm.reciprocal.,estimate_product estimate_adder refine_tree)
NOISE_PROOF := --blocks config_sync,seq,norm_gate,norm --differ $(call list,$(NOISE_DIFFER)) \
  --share $(call list,$(NOISE_SHARED)) --qualify beat_data=beat_valid --invariants tests/mutants/norm_noise_capture.sv \
  --depth 2

mutant-proofs-noise:
	tests/mutants/prove_mutant.py $(NOISE_PROOF) --patch tests/mutants/norm_noise_capture.patch \
	  build/mutant_proofs/norm_noise_capture

# Mutant 92 with one more change, denominator_valid_q set by reset, must be found different on the same
# cut, sharing and invariants as its proof.
mutant-proofs-noise-fault:
	@mkdir -p build; tests/mutants/prove_mutant.py $(NOISE_PROOF) --patch tests/mutants/norm_noise_capture_fault.patch \
	  build/mutant_proofs/norm_noise_capture_fault > build/mutant_proofs_noise_fault.log 2>&1; status=$$?; \
	  cat build/mutant_proofs_noise_fault.log; [ $$status -eq 2 ] && grep -q "^prove_mutant: DIFFERENT" build/mutant_proofs_noise_fault.log

# Mutant 102 inverts load_blend in the mutant's view of next_q, which only the re-estimation clock
# enable reads, so that clock opens in extra cycles. Its proof assumes that re-estimation is quiet while
# its gate is shut, which the first step proves on the original alone. The two steps take about 7
# minutes each, so they stay out of CI.
REEST_DIFFER := seq.next_q seq.reest_enable_q reest_gate.gate.enable_latch $(addprefix reest.,mean_q square_sum_q \
  square_carry_q square_layer_q square_first_q square_last_q recip_value_q normal_fraction_q seed_fraction_q seed_q \
  recip_mantissa_q recip_weight_q read_correlation_q partial_i_sum_q partial_i_carry_q partial_q_sum_q \
  partial_q_carry_q partial_exponent_q sum_i_q sum_q_q sum_exponent_q clip_i_q clip_q_q clip_guard_q blend_entry \
  blend_entry_index)
REEST_SHARED := $(addprefix reest.,product_in_phase product_quadrature square_in_phase square_quadrature square_rows \
  energy_rows energy_adder total_quadrature_rows total_in_phase total_quadrature)
REEST_PROOF := --blocks config_sync,seq,reest_gate,reest --differ $(call list,$(REEST_DIFFER)) \
  --share $(call list,$(REEST_SHARED)) --qualify blend_entry=blend_entry_valid,blend_entry_index=blend_entry_valid \
  --invariants tests/mutants/seq_next_bit13.sv --depth 2 --limit 2400

mutant-proofs-reest:
	tests/mutants/prove_mutant.py --blocks config_sync,seq,reest_gate,reest --pdr --invariants tests/mutants/reest_quiet.sv \
	  --limit 2400 build/mutant_proofs/reest_quiet
	tests/mutants/prove_mutant.py $(REEST_PROOF) --patch tests/mutants/seq_next_bit13.patch build/mutant_proofs/seq_next_bit13

# Mutant 102 with one more change, blend_start_q set by reset, must be found different on the same cut,
# sharing and invariants as its proof.
mutant-proofs-reest-fault:
	@mkdir -p build; tests/mutants/prove_mutant.py $(REEST_PROOF) --patch tests/mutants/seq_next_bit13_fault.patch \
	  build/mutant_proofs/seq_next_bit13_fault > build/mutant_proofs_reest_fault.log 2>&1; status=$$?; \
	  cat build/mutant_proofs_reest_fault.log; [ $$status -eq 2 ] && grep -q "^prove_mutant: DIFFERENT" build/mutant_proofs_reest_fault.log

# Mutant 96 inverts the compute tone's blend bit in the mutant's view of next_q, which is read only in
# cycle 11, by the re-estimation clock enable and by the prefetch's blend_coming. The gate step proves
# the design with only the enable's read inverted equal to the original. Its first step proves on the
# original alone that re-estimation is quiet whenever either enable is low. The two steps take about 25
# minutes, so they stay out of CI. The prefetch step is not proved, but the bench check of
# late-window-prefetch-fault catches it (runs/r34).
SEQ96_DIFFER := $(filter-out seq.next_q,$(REEST_DIFFER))
SEQ96_PROOF := --blocks config_sync,seq,reest_gate,reest --differ $(call list,$(SEQ96_DIFFER)) \
  --share $(call list,$(REEST_SHARED)) --qualify blend_entry=blend_entry_valid,blend_entry_index=blend_entry_valid \
  --invariants tests/mutants/seq_blend_gate_cycle11.sv --depth 2 --limit 2400

mutant-proofs-seq96-gate:
	tests/mutants/prove_mutant.py --blocks config_sync,seq,reest_gate,reest --pdr \
	  --invariants tests/mutants/reest_quiet_cycle11.sv --limit 2400 build/mutant_proofs/reest_quiet_cycle11
	tests/mutants/prove_mutant.py $(SEQ96_PROOF) --patch tests/mutants/seq_blend_gate_cycle11.patch \
	  build/mutant_proofs/seq_blend_gate_cycle11

# The gate step with one more change, blend_start_q set by reset, must be found different on the same
# cut, sharing and invariants.
mutant-proofs-seq96-gate-fault:
	@mkdir -p build; tests/mutants/prove_mutant.py $(SEQ96_PROOF) --patch tests/mutants/seq_blend_gate_cycle11_fault.patch \
	  build/mutant_proofs/seq_blend_gate_cycle11_fault > build/mutant_proofs_seq96_gate_fault.log 2>&1; status=$$?; \
	  cat build/mutant_proofs_seq96_gate_fault.log; [ $$status -eq 2 ] && \
	  grep -q "^prove_mutant: DIFFERENT" build/mutant_proofs_seq96_gate_fault.log

# A mutant that moves the accumulator load by a cycle must be found different, so a proof or a crash here is
# an error.
mutant-proofs-fault:
	@mkdir -p build; tests/mutants/prove_mutant.py --blocks config_sync,seq --patch tests/mutants/seq_z_load_early.patch \
	  build/mutant_proofs/seq_z_load_early > build/mutant_proofs_fault.log 2>&1; status=$$?; \
	  cat build/mutant_proofs_fault.log; [ $$status -eq 2 ] && grep -q "^prove_mutant: DIFFERENT" build/mutant_proofs_fault.log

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
	$(SIGNOFF) run signoff/pic.toml --early $< -j $(CI_EARLY_JOBS) --out build/ci/early

# CI
# Global placement is the long pole, so everything else runs beside it: the function checks in one lane
# (the sign-off front end, then the short checks in turn) and the layout in another. The three checks of
# the placed design start together when global placement ends. A step runs even when another failed, so
# one run reports every failure. The sign-off front end takes 4 cores and the early run one per mode
# and corner, which with global placement's 4 threads makes 9 at the peak.
CI_FRONT_JOBS ?= 4
CI_EARLY_JOBS ?= 4
SHORT_STEPS := model-test frame-table frame-table-fault reset-x reset-x-fault mutant-proofs mutant-proofs-fault \
               late-window late-window-fault norm-unit norm-unit-fault blend-unit blend-unit-fault \
               late-window-prefetch late-window-prefetch-fault metal-clock-fault metal-clock-choice metal-branch-fault
PLACED_STEPS := early check-floorplan check-floorplan-fault check-floorplan-spare-fault check-floorplan-tie-fault check-floorplan-flop-fault \
                check-floorplan-flop-clock-fault
CI_STEPS := front $(SHORT_STEPS) global $(PLACED_STEPS)

ci-step-%:
	@start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $* > build/ci/$*.log 2>&1; then result=passed; else result=failed; fi; \
	  echo "$$result $* $$(( $$(date +%s) - start )) s" >> build/ci/ci.result

# short checks one after another, after the front end
ci-step-model-test: | ci-step-front
ci-step-frame-table: | ci-step-model-test
ci-step-frame-table-fault: | ci-step-frame-table
ci-step-reset-x: | ci-step-frame-table-fault
ci-step-reset-x-fault: | ci-step-reset-x
ci-step-mutant-proofs: | ci-step-reset-x-fault
ci-step-mutant-proofs-fault: | ci-step-mutant-proofs
ci-step-late-window: | ci-step-mutant-proofs-fault
ci-step-late-window-fault: | ci-step-late-window
ci-step-norm-unit: | ci-step-late-window-fault
ci-step-norm-unit-fault: | ci-step-norm-unit
ci-step-blend-unit: | ci-step-norm-unit-fault
ci-step-blend-unit-fault: | ci-step-blend-unit
ci-step-late-window-prefetch: | ci-step-blend-unit-fault
ci-step-late-window-prefetch-fault: | ci-step-late-window-prefetch
ci-step-metal-clock-fault: | ci-step-late-window-prefetch-fault
ci-step-metal-clock-choice: | ci-step-metal-clock-fault
ci-step-metal-branch-fault: | ci-step-metal-clock-choice

$(addprefix ci-step-,$(PLACED_STEPS)): | ci-step-global

# The late-window sweep in CI moves the channel link alone in the three late-window cases, which keeps it
# near a minute. The whole sweep runs in make signoff.
ci-step-late-window: export LATE_WINDOW_CASES = late_window_pass1 late_window_pass2 late_window_pass3
ci-step-late-window: export LATE_WINDOW_LINKS = channel

ci:
	@mkdir -p build/ci; : > build/ci/ci.result; start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 6 $(addprefix ci-step-,$(CI_STEPS)); \
	for step in $(CI_STEPS); do echo "=== $$step"; tail -25 build/ci/$$step.log; done; \
	cat build/ci/ci.result; \
	passed=$$(grep -c '^passed' build/ci/ci.result); failed=$$(grep -c '^failed' build/ci/ci.result); \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]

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
# The [power] sources in signoff/pic.common.toml are generated from the grid. The check fails when the
# grid has moved under them.
feed-points: $(BUILD_DIR)/pdn.odb
	@FEED_DB=$< $(OPENROAD) scripts/feed_points.tcl 2>&1 | grep -E '^(# V|sources)'

feed-points-check: $(BUILD_DIR)/pdn.odb
	@FEED_DB=$< $(OPENROAD) scripts/feed_points.tcl 2>&1 | grep -E '^(# V|sources)' > $(BUILD_DIR)/feed_points.toml
	@grep -E '^(# V|sources)' signoff/pic.common.toml | diff - $(BUILD_DIR)/feed_points.toml && \
	  echo "the feed points in signoff/pic.common.toml match the grid"

# SIGN-OFF
# The whole flow from a clean checkout, the sign-off command and the project's own checks, for the
# Every step runs even when an earlier one failed, so one run lists every miss. The groups on one line
# run side by side, each in order. The views come last, because they copy the sign-off and clock reports. The result of each step stands in $(BUILD_DIR)/signoff.result
# and its log beside it.
SIGNOFF_GROUPS := signoff-run \
                  clock-report,clock-report-fault \
                  scan-shift,scan-shift-fault,scan-shift-spare-fault \
                  check-final,reset-x,reset-x-fault,feed-points-check \
                  late-window,late-window-fault,late-window-revision,late-window-revision-fault \
                  late-window-prefetch,late-window-prefetch-fault
SIGNOFF_LAST := views views-fault metal-signoff-run metal-scan-shift metal-check-final metal-clock-report metal-views

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
signoff-run: $(BUILD_DIR)/final.gds
	$(SIGNOFF) run signoff/pic.toml -j 8 $(SIGNOFF_FLAGS)

# The fault ties one spare flop's scan enable low, so exactly one chain must fail and the other fifteen
# pass. A pass, a build error or a second failing chain is an error here.
scan-shift-spare-fault: $(BUILD_DIR)/final.v
	@mkdir -p $(BUILD_DIR)/scan_shift_spare_fault
	python3 tests/faults/scan_shift_spare_enable_low.py $< $(BUILD_DIR)/scan_shift_spare_fault/final.v
	@log=$(BUILD_DIR)/scan_shift_spare_fault/run.log; \
	  scripts/run_scan_shift.sh $(BUILD_DIR)/scan_shift_spare_fault/final.v $(BUILD_DIR)/reports/scan_chains.txt \
	    $(BUILD_DIR)/scan_shift_spare_fault/run > $$log 2>&1; status=$$?; cat $$log; \
	  [ $$status -eq 1 ] && [ $$(grep -c '^chain [0-9]*: [0-9]* flops, FAIL' $$log) -eq 1 ] && \
	  [ $$(grep -c '^chain [0-9]*: [0-9]* flops, PASS' $$log) -eq 15 ]

# METAL REVISION CHECKS
# The revision keeps the base's chains, so its scan shift runs on the base's chain record.
METAL_SIGNOFF_DIR := build/signoff/pic-metal

metal-signoff-run: metal-eco
	$(SIGNOFF) run signoff/pic_metal.toml -j 8 --out $(METAL_SIGNOFF_DIR) $(SIGNOFF_FLAGS)

metal-scan-shift: $(METAL_PIC)/final.v
	scripts/run_scan_shift.sh $< $(BUILD_DIR)/reports/scan_chains.txt $(METAL_PIC)/scan_shift

metal-check-final: $(METAL_PIC)/final.odb
	FLOORPLAN_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

metal-clock-report: $(METAL_PIC)/final.odb
	@mkdir -p $(METAL_PIC)/reports
	REPORT_DB=$< $(OPENROAD) scripts/report_clock_and_ports.tcl | tee $(METAL_PIC)/reports/clock_and_ports.txt

# The view rules would build final.odb again through the base's stages, so the revision's finished files
# are taken as they are.
metal-views: $(METAL_PIC)/final.gds
	$(MAKE) --no-print-directory BUILD_DIR=$(METAL_PIC) SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) \
	  $(addprefix -o $(METAL_PIC)/final.,odb def v gds) views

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
	echo "base: $$(grep -h '^SIGNOFF' $(BUILD_DIR)/signoff-logs/signoff-run.log || echo 'no verdict')"; \
	echo "metal revision: $$(grep -h '^SIGNOFF' $(BUILD_DIR)/signoff-logs/metal-signoff-run.log || echo 'no verdict')"; \
	! grep -q '^failed' $(BUILD_DIR)/signoff.result

clean:
	rm -rf $(BUILD_DIR)

FORCE:
