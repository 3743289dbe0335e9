# LATE WINDOW SWEEP
# Window 1's last channel beat, and in runs of their own its last tone beat, are moved cycle by cycle
# around the end of window 0 at pass counts 1 to 4, on a copy of the checkout (runs/r23, runs/r34).
LATE_WINDOW_JOBS ?= 4
LATE_WINDOW_CASES ?= pass1 late_window_pass1 workload late_window_pass2 pass3 late_window_pass3 pass4
LATE_WINDOW_LINKS ?= channel tone
late_window_sweep = python3 tests/late_window/sweep.py --jobs $(LATE_WINDOW_JOBS) $(addprefix --case ,$(1)) \
  $(addprefix --link ,$(2))

# The metal revision's sources and bench, and its tone rule (T <= R - 27 for back to back)
REVISION_BENCH_PATCH := eco/revision_bench.patch
REVISION_RTL_PATCHES := eco/tone_full_on_last_beat.patch eco/id_revision.patch
REVISION_TONE_LEAD := 27

.PHONY: late-window late-window-fault late-window-revision late-window-revision-fault

late-window:
	$(call late_window_sweep,$(LATE_WINDOW_CASES),$(LATE_WINDOW_LINKS)) build/late_window

late-window-revision:
	$(call late_window_sweep,$(LATE_WINDOW_CASES),$(LATE_WINDOW_LINKS)) --tone-lead $(REVISION_TONE_LEAD) \
	  $(addprefix --patch ,$(REVISION_BENCH_PATCH) $(REVISION_RTL_PATCHES)) build/late_window_revision

# Release 1.0's RTL breaks the rule, so the sweep with the window-start change taken back out must fail on
# it. A pass, or a failure to build or run, is an error here.
late-window-fault:
	@mkdir -p build; $(call late_window_sweep,late_window_pass1 late_window_pass2 late_window_pass3,channel) \
	  --patch tests/late_window/release_1_0_rtl.patch build/late_window_fault \
	  > build/late_window_fault.log 2>&1; status=$$?; tail -5 build/late_window_fault.log; \
	  [ $$status -eq 1 ] && grep -q '^late_window: FAIL ([0-9]* of [0-9]* runs break the rule)' build/late_window_fault.log && \
	  grep -q 'rule (a) broken' build/late_window_fault.log && \
	  ! grep -qE 'build failed|time-out|exit status|no verdict|no figures' build/late_window_fault.log

# The base's RTL sets the tone full flag a cycle after the last tone's write, so under the revision's
# bench and rule the tone sweep must go back to back only up to T = R - 28 and break rule (a) at
# T = R - 27 in every case. A pass, another edge, or a failure to build or run is an error here.
late-window-revision-fault:
	@mkdir -p build; log=build/late_window_revision_fault.log; \
	  $(call late_window_sweep,$(LATE_WINDOW_CASES),tone) --tone-lead $(REVISION_TONE_LEAD) \
	  --patch $(REVISION_BENCH_PATCH) build/late_window_revision_fault > $$log 2>&1; status=$$?; \
	  sed -n '/^pass count/,$$p' $$log; cases=$(words $(LATE_WINDOW_CASES)); \
	  [ $$status -eq 1 ] && grep -q '^late_window: FAIL ([0-9]* of [0-9]* runs break the rule)' $$log && \
	  [ $$(grep -c "^edge: .* tone back to back up to T = R - 28, the rule's edge T = R - 27$$" $$log) -eq $$cases ] && \
	  [ $$(grep -cE '^ +-27 +26 .* rule \(a\) broken$$' $$log) -eq $$cases ] && \
	  ! grep -qE 'without a rule verdict|does not apply|build failed' $$log && \
	  echo "the revision's tone rule fails on the base's RTL at T = R - 27, as it must"
