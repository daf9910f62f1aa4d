# RELEASE 1.5 RULES
.PHONY: mend-source

# PATCHED SOURCES
mend-source:
	@echo "eco-source: $(ECO_SOURCE) holds the sources with $(ECO_PATCHES)"

# TRIALS
# The metal-only trial judges its result against this layout.
SPARE_TRIAL_CONFIG = signoff/hstx_mend_trial.toml

# The new bench runs must fail on release 1.4's RTL.
include flow/mend_bench.mk

override SIGNOFF_OWN_CHECKS += unit-in-patched mend-bench-trial
