.PHONY: views views-fault

VIEWS_DIR := $(BUILD_DIR)/views
VIEW_STAMPS := $(BUILD_DIR)/view_inputs
VIEW_SCRIPTS := $(SESSION) flow/views.tcl
VIEW_MODELS := $(VIEWS_DIR)/pic_ss.lib $(VIEWS_DIR)/pic_ff.lib
VIEW_SDCS := $(VIEWS_DIR)/pic_func.sdc $(VIEWS_DIR)/pic_shift.sdc
SIGNOFF_DIR ?= build/signoff/pic

# Each view is written in an openroad session of its own and read back in a fresh one. A failed read
# fails the rule, which deletes the view.
define write_view
$(call run,VIEW=$(1) $(OPENROAD) flow/views.tcl,$(2))
$(call run,VIEW=$(1) VIEW_STEP=read $(OPENROAD) flow/views.tcl,$(2)_read)
endef

# VIEW INPUTS
$(VIEW_STAMPS)/pic.v.sha256 $(VIEW_STAMPS)/pic.lef.sha256 $(VIEW_STAMPS)/pic.spef.sha256: $(BUILD_DIR)/final.odb FORCE
	@$(call stamp,$< $(VIEW_SCRIPTS))

$(VIEW_STAMPS)/pic_ss.lib.sha256 $(VIEW_STAMPS)/pic_ff.lib.sha256 \
$(VIEW_STAMPS)/pic_func.sdc.sha256 $(VIEW_STAMPS)/pic_shift.sdc.sha256: $(BUILD_DIR)/final.odb FORCE
	@$(call stamp,$< $(VIEW_SCRIPTS) $(SDC_FILES))

# VIEWS
# The netlist comes first, because every other view is read back against it.
$(VIEWS_DIR)/pic.v: $(VIEW_STAMPS)/pic.v.sha256
	$(call write_view,netlist,views_netlist)

$(VIEWS_DIR)/pic.lef: $(VIEW_STAMPS)/pic.lef.sha256 | $(VIEWS_DIR)/pic.v
	$(call write_view,abstract,views_abstract)

$(VIEW_MODELS): $(VIEWS_DIR)/pic_%.lib: $(VIEW_STAMPS)/pic_%.lib.sha256 | $(VIEWS_DIR)/pic.v
	$(call write_view,model VIEW_CORNER=$*,views_model_$*)

$(VIEW_SDCS): $(VIEWS_DIR)/pic_%.sdc: $(VIEW_STAMPS)/pic_%.sdc.sha256 | $(VIEWS_DIR)/pic.v
	$(call write_view,constraints VIEW_MODE=$*,views_constraints_$*)

$(VIEWS_DIR)/pic.spef: $(VIEW_STAMPS)/pic.spef.sha256 | $(VIEWS_DIR)/pic.v $(VIEWS_DIR)/pic_func.sdc
	$(call write_view,parasitics,views_parasitics)

# LAYOUT AND REPORTS
$(VIEWS_DIR)/pic.gds: $(BUILD_DIR)/final.gds
	test -s $<
	cp $< $@

# The clock report and the sign-off summary are made by their own runs, not here. A copy is refused
# when its source was made from another final.odb.
$(VIEWS_DIR)/clock_and_ports.txt: $(BUILD_DIR)/reports/clock_and_ports.txt $(BUILD_DIR)/final.odb
	@[ -s $< ] && [ $< -nt $(BUILD_DIR)/final.odb ] || { echo "$< is missing or older than final.odb: run make clock-report"; exit 1; }
	cp $< $@

# The spare list is written from the final database, after it is saved.
$(VIEWS_DIR)/spare_cells.csv: $(BUILD_DIR)/final.odb
	@[ -s $(BUILD_DIR)/reports/spare_cells.csv ] && [ $(BUILD_DIR)/reports/spare_cells.csv -nt $(BUILD_DIR)/final.odb ] || \
	  { echo "$(BUILD_DIR)/reports/spare_cells.csv is missing or older than final.odb"; exit 1; }
	cp $(BUILD_DIR)/reports/spare_cells.csv $@

$(VIEWS_DIR)/signoff_report.json: $(SIGNOFF_DIR)/report.json $(BUILD_DIR)/final.odb
	@grep -q $$(sha256sum < $(BUILD_DIR)/final.odb | cut -c1-64) $< || { echo "$< does not judge $(BUILD_DIR)/final.odb"; exit 1; }
	cp $< $@

views: $(VIEWS_DIR)/pic.v $(VIEWS_DIR)/pic.lef $(VIEW_MODELS) $(VIEW_SDCS) $(VIEWS_DIR)/pic.spef \
       $(VIEWS_DIR)/pic.gds $(VIEWS_DIR)/clock_and_ports.txt $(VIEWS_DIR)/spare_cells.csv $(VIEWS_DIR)/signoff_report.json
	@ls -l $^

# READ-BACK FAULTS
# An SDC that names a missing port and a LEF that lacks a pin must both fail their read-back, so a pass
# or another failure here is an error.
VIEW_FAULT_DIR := $(BUILD_DIR)/views_fault

views-fault: $(VIEWS_DIR)/pic.v $(VIEWS_DIR)/pic_func.sdc $(VIEWS_DIR)/pic.lef
	@rm -rf $(VIEW_FAULT_DIR) && mkdir -p $(VIEW_FAULT_DIR)/views && cp $^ $(VIEW_FAULT_DIR)/views/
	@echo 'set_load 4 [get_ports missing_port]' >> $(VIEW_FAULT_DIR)/views/pic_func.sdc
	@sed -i '/^  PIN res_valid$$/,/^  END res_valid$$/d' $(VIEW_FAULT_DIR)/views/pic.lef
	@BUILD_DIR=$(VIEW_FAULT_DIR) VIEW=constraints VIEW_MODE=func VIEW_STEP=read $(OPENROAD) flow/views.tcl \
	  > $(VIEW_FAULT_DIR)/constraints.log 2>&1; status=$$?; tail -3 $(VIEW_FAULT_DIR)/constraints.log; \
	  [ $$status -ne 0 ] && grep -q "^Error: .*missing_port" $(VIEW_FAULT_DIR)/constraints.log
	@BUILD_DIR=$(VIEW_FAULT_DIR) VIEW=abstract VIEW_STEP=read $(OPENROAD) flow/views.tcl \
	  > $(VIEW_FAULT_DIR)/abstract.log 2>&1; status=$$?; tail -3 $(VIEW_FAULT_DIR)/abstract.log; \
	  [ $$status -ne 0 ] && grep -q "^Error: .*missing pins {res_valid}" $(VIEW_FAULT_DIR)/abstract.log
	@echo "the read-back refuses both faulty views, as it must"
