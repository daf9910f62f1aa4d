# RELEASE 1.5 BENCH RUNS
# make bench runs them beside the patched bench's own. Sign-off runs each behind another run (design.json).
MEND_RUNS = single fourblocks descriptor_cut later_burst
TB_RUNS  += $(MEND_RUNS)

.PHONY: mend-bench-trial

# BENCH TRIAL
# Every release 1.5 run must fail on release 1.4's RTL. The patched testbench is built against the copy
# made with every patch but eco/mend/rtl.patch, in a folder of its own. From both starts, the run's
# BENCH FAIL line must match its FIRST pattern and some line of its log its SEEN pattern (grep -E).
MEND_TRIAL_ROOT    = $(BUILD_ROOT)/bench-trial
MEND_TRIAL_SOURCE  = $(MEND_TRIAL_ROOT)/src
MEND_TRIAL_DIR     = $(MEND_TRIAL_ROOT)/tb
MEND_TRIAL_PATCHES = $(filter-out eco/mend/rtl.patch,$(ECO_PATCHES))

# the build is aborted at its switch point and the block goes on air with its codes off
MEND_FIRST_single         = single block at full rate: the build did not close before its switch point
MEND_SEEN_single          = chip 5120 carrier 0: sample I 0 Q 0, expected
# the build closes, and the TTI's first chip is already wrong
MEND_FIRST_fourblocks     = chip 5120 carrier 0: sample I -?[0-9]+ Q -?[0-9]+, expected
MEND_SEEN_fourblocks      = four blocks at full rate: build [0-9]+ cycles
# a user descriptor taken as malformed, and carrier 0 on air with gains that were not sent
MEND_FIRST_descriptor_cut = user descriptor of carrier [0-3] user [0-3] cut .* before it is sent again: fab_err 0010, expected 0000
MEND_SEEN_descriptor_cut  = chip 5120 carrier 0: sample I -?[0-9]+ Q -?[0-9]+, expected
# the burst waits at the head, and the abort takes every code off
MEND_FIRST_later_burst    = TTI 0: burst of block 1 after block 0.s first burst: no dropped flag
MEND_SEEN_later_burst     = chip 5120 carrier 0: sample I 0 Q 0, expected

mend-bench-trial:
	@mkdir -p $(MEND_TRIAL_DIR)
	@status=$$(flow/eco_source.sh $(MEND_TRIAL_SOURCE) $(MEND_TRIAL_PATCHES) 2>&1 | tail -n 1); \
	  if [ "$$status" != ok ]; then echo "mend-bench-trial: FAIL, the release 1.4 copy could not be made: $$status"; exit 1; fi
	@echo "eco-source: $(MEND_TRIAL_SOURCE) holds the sources with $(MEND_TRIAL_PATCHES)"
	@rm -rf $(addprefix $(MEND_TRIAL_DIR)/,$(TB_STARTS))
	@$(MAKE) --no-print-directory bench TB_DESIGN=$(MEND_TRIAL_SOURCE)/design.json TB_SOURCE=$(MEND_TRIAL_SOURCE)/tb \
	  TB_DIR=$(MEND_TRIAL_DIR) TB_RUNS="$(MEND_RUNS)" > $(MEND_TRIAL_DIR)/bench.log 2>&1; \
	  if [ ! -x $(MEND_TRIAL_DIR)/obj/$(TB_TOP) ]; then \
	    tail -n 5 $(MEND_TRIAL_DIR)/bench.log; echo "mend-bench-trial: FAIL, the testbench did not build"; exit 1; fi; \
	  failed=0; \
	  $(foreach run,$(MEND_RUNS),\
	  verdict="failed as it must"; reason=""; \
	  for state in $(TB_STARTS); do \
	    log=$(MEND_TRIAL_DIR)/$$state/$(run).log; first=$$(grep -m 1 '^BENCH FAIL' $$log 2>/dev/null); \
	    if ! printf '%s\n' "$$first" | grep -q -E -e '$(MEND_FIRST_$(run))' \
	       || ! grep -q -E -e '$(MEND_SEEN_$(run))' $$log; then \
	      verdict="did NOT fail as it must"; failed=1; fi; \
	    reason="$$reason $$state: $${first:-no BENCH FAIL line}."; \
	  done; \
	  printf '%-15s %s:%s\n' $(run) "$$verdict" "$$reason";) \
	  if [ $$failed -ne 0 ]; then echo "mend-bench-trial: FAIL, a release 1.5 run did not fail on release 1.4's RTL with its symptoms"; exit 1; fi; \
	  echo "mend-bench-trial: PASS, all $(words $(MEND_RUNS)) release 1.5 runs failed on release 1.4's RTL from $(words $(TB_STARTS)) starts with their symptoms"
