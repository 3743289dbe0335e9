.PHONY: tree cts route eco eco2 eco3 finish clock-report clock-report-fault

# STAGE INPUTS
$(BUILD_DIR)/tree.sha256: $(BUILD_DIR)/placed.odb FORCE
	@$(call stamp,$< $(SESSION) flow/scan.tcl flow/chains.tcl flow/cts.tcl $(SDC_FILES))

$(BUILD_DIR)/cts.sha256: $(BUILD_DIR)/tree.odb FORCE
	@$(call stamp,$< $(SESSION) flow/cts_repair.tcl $(SDC_FILES))

$(BUILD_DIR)/route.sha256: $(BUILD_DIR)/cts.odb FORCE
	@$(call stamp,$< $(SESSION) flow/route.tcl $(SDC_FILES))

$(BUILD_DIR)/eco.sha256: $(BUILD_DIR)/route.odb FORCE
	@$(call stamp,$< $(SESSION) flow/names.tcl flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl $(SDC_FILES))

$(BUILD_DIR)/eco2.sha256: $(BUILD_DIR)/eco.odb FORCE
	@$(call stamp,$< $(SESSION) flow/names.tcl flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl $(SDC_FILES))

$(BUILD_DIR)/eco3.sha256: $(BUILD_DIR)/eco2.odb FORCE
	@$(call stamp,$< $(SESSION) flow/names.tcl flow/eco_skew.tcl flow/eco_route.tcl $(SDC_FILES))

$(BUILD_DIR)/final.sha256: $(BUILD_DIR)/eco3.odb FORCE
	@$(call stamp,$< $(SESSION) flow/names.tcl flow/spares.tcl flow/finish.tcl $(SDC_FILES))

# ECO ROUTE
# An ECO round's detailed route runs in sessions of its own, from the database that the round saved. A
# session that stops on a pin without access point names the pin and fails, and the next session removes
# that pin's net wire before it routes (flow/eco_route.tcl); five sessions at most. $(1) is the round,
# $(2) the log's name.
eco_route = for attempt in 1 2 3 4 5; do \
	  if ECO_ROUND=$(1) $(OPENROAD) flow/eco_route.tcl > $(BUILD_DIR)/logs/$(2)_$$attempt.log 2>&1; then break; fi; \
	  if [ $$attempt -eq 5 ] || ! grep -q '^blocked: ' $(BUILD_DIR)/logs/$(2)_$$attempt.log; then \
	    tail -40 $(BUILD_DIR)/logs/$(2)_$$attempt.log; exit 1; fi; \
	done

# STAGES
$(BUILD_DIR)/tree.odb: $(BUILD_DIR)/tree.sha256
	$(call run,$(OPENROAD) flow/cts.tcl,tree)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.sha256
	$(call run,$(OPENROAD) flow/cts_repair.tcl,cts)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.sha256
	$(call run,$(OPENROAD) flow/route.tcl,route)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.sha256
	$(call run,$(OPENROAD) flow/eco.tcl,eco)
	$(call run,$(OPENROAD) flow/eco_apply.tcl,eco_apply)
	@$(call eco_route,1,eco_route)

# A second round on the first round's database, which saves it unchanged when nothing is left to repair.
$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco2.sha256
	$(call run,ECO_ROUND=2 $(OPENROAD) flow/eco.tcl,eco2)
	$(call run,ECO_ROUND=2 $(OPENROAD) flow/eco_apply.tcl,eco2_apply)
	@$(call eco_route,2,eco2_route)

# A third round on the second's database speeds up branches that end too late for the port budgets, and
# saves it unchanged when none does.
$(BUILD_DIR)/eco3.odb: $(BUILD_DIR)/eco3.sha256
	$(call run,$(OPENROAD) flow/eco_skew.tcl,eco3)
	@$(call eco_route,3,eco3_route)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds &: $(BUILD_DIR)/final.sha256
	$(call run,FINISH_STAGE=eco3 $(OPENROAD) flow/finish.tcl,finish)

tree: $(BUILD_DIR)/tree.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
eco2: $(BUILD_DIR)/eco2.odb
eco3: $(BUILD_DIR)/eco3.odb
finish: $(BUILD_DIR)/final.gds

# CLOCK AND PORT REPORT
# Insertion delay, skew and the register-file ports at both corners, each corner in a session of its own.
clock-report: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/reports
	REPORT_DB=$< $(OPENROAD) scripts/report_clock_and_ports.tcl | tee $(BUILD_DIR)/reports/clock_and_ports.txt

# The fault tightens the port slack limit and the spare flops' margin inside the spread beyond any design,
# so a pass here is an error, and so is a spare flop line that passes.
clock-report-fault: $(BUILD_DIR)/final.odb
	@mkdir -p $(BUILD_DIR)/logs
	@! env $$(grep -v '^#' tests/faults/clock_report_limits.env) REPORT_DB=$< $(OPENROAD) scripts/report_clock_and_ports.tcl \
	  > $(BUILD_DIR)/logs/clock_report_fault.log 2>&1 || { cat $(BUILD_DIR)/logs/clock_report_fault.log; exit 1; }
	@cat $(BUILD_DIR)/logs/clock_report_fault.log
	@grep -q '^SS clk spare_inside_ps .* FAIL' $(BUILD_DIR)/logs/clock_report_fault.log && \
	  ! grep -q '^SS clk spare_inside_ps .* PASS' $(BUILD_DIR)/logs/clock_report_fault.log && \
	  echo "the clock report fails on port slack and on the spare flops' margin, as it must"
