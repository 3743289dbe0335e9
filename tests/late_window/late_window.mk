# LATE WINDOW SWEEP
# Window 1's last channel beat is moved cycle by cycle around the end of window 0 at pass counts 1, 2
# and 3, on a copy of the checkout (runs/r23).
LATE_WINDOW_JOBS ?= 4

.PHONY: late-window late-window-fault

late-window:
	python3 tests/late_window/sweep.py --jobs $(LATE_WINDOW_JOBS) build/late_window

# Release 1.0's RTL breaks the rule, so the sweep with the window-start change taken back out must fail on
# it. A pass, or a failure to build or run, is an error here.
late-window-fault:
	@mkdir -p build; python3 tests/late_window/sweep.py --jobs $(LATE_WINDOW_JOBS) \
	  --patch tests/late_window/release_1_0_rtl.patch build/late_window_fault \
	  > build/late_window_fault.log 2>&1; status=$$?; tail -5 build/late_window_fault.log; \
	  [ $$status -eq 1 ] && grep -q '^late_window: FAIL ([0-9]* of [0-9]* runs break the rule)' build/late_window_fault.log && \
	  grep -q 'rule (a) broken' build/late_window_fault.log && \
	  ! grep -qE 'build failed|time-out|exit status|no verdict|no figures' build/late_window_fault.log
