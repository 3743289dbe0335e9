# LATE WINDOW SWEEP
# Window 1's last channel beat is moved cycle by cycle around the end of window 0 at pass counts 1, 2
# and 3, on a copy of the checkout with eco/late_window_bench.patch applied (runs/r23). ECO_PATCHES adds
# RTL patches after it, and their results go to a folder of their own.
ECO_PATCHES ?=
LATE_WINDOW_JOBS ?= 4
LATE_WINDOW_DIR ?= build/late_window$(if $(strip $(ECO_PATCHES)),_eco)

.PHONY: late-window

late-window:
	python3 tests/late_window/sweep.py --jobs $(LATE_WINDOW_JOBS) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
	  $(LATE_WINDOW_DIR)
