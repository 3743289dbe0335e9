# LATE WINDOW SWEEP
# Window 1's last channel beat, and in runs of their own its last tone beat, are moved cycle by cycle
# around the end of window 0 at pass counts 1 to 4, on a copy of the checkout (runs/r23, runs/r34).
LATE_WINDOW_JOBS ?= 4
LATE_WINDOW_BUILD_JOBS ?= 4
LATE_WINDOW_CASES ?= pass1 late_window_pass1 workload late_window_pass2 pass3 late_window_pass3 pass4
LATE_WINDOW_LINKS ?= channel tone
late_window_sweep = python3 tests/late_window/sweep.py --jobs $(LATE_WINDOW_JOBS) --build-jobs $(LATE_WINDOW_BUILD_JOBS) \
  $(addprefix --case ,$(1)) $(addprefix --link ,$(2))

# The metal revision's sources and bench, and its tone rule (T <= R - 27 for back to back)
REVISION_BENCH_PATCH := eco/revision_bench.patch
REVISION_RTL_PATCHES := eco/tone_full_on_last_beat.patch eco/id_revision.patch
REVISION_TONE_LEAD := 27

.PHONY: late-window late-window-fault late-window-revision late-window-revision-fault late-window-prefetch \
        late-window-prefetch-fault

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

# PREFETCH OF THE NEXT WINDOW'S RB 0
# Window 1's RB 0 is held so that the loader writes it in every frame cycle around window 0's last tone,
# with the check of its prefetch read edge compiled beside the bench (runs/r34). The sign-off bench's own
# runs go through the same build with the check.
PREFETCH_CASES ?= late_window_pass1 late_window_pass2 late_window_pass3
PREFETCH_FIRST ?= -40
PREFETCH_LAST ?= -14
PREFETCH_BENCH_PATCH := tests/late_window/rb0_link_bench.patch
prefetch_sweep = $(call late_window_sweep,$(PREFETCH_CASES),rb0) --first $(PREFETCH_FIRST) --last $(PREFETCH_LAST) \
  --prefetch-check --patch $(PREFETCH_BENCH_PATCH)

late-window-prefetch:
	$(prefetch_sweep) --bench-runs build/late_window_prefetch

# Mutant 96 reads the word one edge late when the loader writes it in cycle 10 of the frame that loads
# window 0's tone 191, which is b = R - 27. Its copy must fail there alone in every case, on the prefetch
# check. A pass, another failure, or a failure to build or run is an error here.
late-window-prefetch-fault:
	@mkdir -p build; log=build/late_window_prefetch_fault.log; \
	  $(prefetch_sweep) --patch tests/mutants/seq_next_bit28.patch build/late_window_prefetch_fault > $$log 2>&1; \
	  status=$$?; sed -n '/^pass count/,$$p' $$log; grep ' failed without a rule verdict' $$log; \
	  cases=$(words $(PREFETCH_CASES)); \
	  [ $$status -eq 1 ] && grep -q "^late_window: FAIL ($$cases of [0-9]* runs break the rule)" $$log && \
	  [ $$(grep -cE "^[a-z0-9_]+ rb0: beat -27 failed without a rule verdict: FAIL at edge [0-9]+: slot 1 RB 0 not read at edge [0-9]+, the rule's edge" $$log) -eq $$cases ] && \
	  ! grep -qE 'does not apply|build failed' $$log && \
	  echo "mutant 96 fails the prefetch check at b = R - 27 alone, as it must"
