# LATE WINDOW SWEEP
# Window 1's last channel beat is moved cycle by cycle around the end of window 0 at pass counts 1, 2
# and 3, on a copy of the checkout with eco/late_window_bench.patch and the RTL patch applied (runs/r23).
LATE_WINDOW_RTL_PATCHES := eco/late_window_start.patch
LATE_WINDOW_JOBS ?= 4

.PHONY: late-window late-window-fault

late-window:
	python3 tests/late_window/sweep.py --jobs $(LATE_WINDOW_JOBS) \
	  $(foreach patch,$(LATE_WINDOW_RTL_PATCHES),--patch $(patch)) build/late_window_eco

# Release 1.0's RTL breaks the rule, so the sweep without the RTL patch must fail on it. A pass, or a
# failure to build or run, is an error here.
late-window-fault:
	@mkdir -p build; python3 tests/late_window/sweep.py --jobs $(LATE_WINDOW_JOBS) build/late_window \
	  > build/late_window_fault.log 2>&1; status=$$?; tail -5 build/late_window_fault.log; \
	  [ $$status -eq 1 ] && grep -q '^late_window: FAIL ([0-9]* of [0-9]* runs break the rule)' build/late_window_fault.log && \
	  grep -q 'rule (a) broken' build/late_window_fault.log && \
	  ! grep -qE 'build failed|time-out|exit status|no verdict|no figures' build/late_window_fault.log
