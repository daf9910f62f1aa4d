# REFERENCE MODEL AND TESTBENCH VECTORS

MODEL_PYTHON ?= python3
MODEL_RUN     = PYTHONPATH=model PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON)
MODEL_SCRATCH = build/model
MODEL_CASES   = tests/cases

.PHONY: model-test vectors vectors-check

model-test:
	@mkdir -p $(MODEL_SCRATCH)/tmp
	HSTX_MODEL_SCRATCH=$(MODEL_SCRATCH)/tmp $(MODEL_RUN) -m tests

vectors:
	$(MODEL_RUN) -m hstx_model.vectors --out $(MODEL_CASES)

# The committed vectors must be exactly what the model gives now.
vectors-check:
	rm -rf $(MODEL_SCRATCH)/cases
	$(MODEL_RUN) -m hstx_model.vectors --out $(MODEL_SCRATCH)/cases
	diff -r -q $(MODEL_CASES) $(MODEL_SCRATCH)/cases
	@echo "vectors-check: $(MODEL_CASES) matches the model"

# PATCHED COPY
# A variant with patched sources has its own copy of the model, whose tests run from that copy. The copy
# must still give exactly the committed vectors.
ifdef ECO_SOURCE
MODEL_PATCHED_RUN     = PYTHONPATH=$(ECO_SOURCE)/model PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON)
MODEL_PATCHED_SCRATCH = $(BUILD_ROOT)/model

.PHONY: model-test-patched vectors-check-patched

model-test-patched:
	@mkdir -p $(MODEL_PATCHED_SCRATCH)/tmp
	HSTX_MODEL_SCRATCH=$(MODEL_PATCHED_SCRATCH)/tmp $(MODEL_PATCHED_RUN) -m tests

vectors-check-patched:
	rm -rf $(MODEL_PATCHED_SCRATCH)/cases
	$(MODEL_PATCHED_RUN) -m hstx_model.vectors --out $(MODEL_PATCHED_SCRATCH)/cases
	diff -r -q $(MODEL_CASES) $(MODEL_PATCHED_SCRATCH)/cases
	@echo "vectors-check-patched: $(MODEL_CASES) matches the model in $(ECO_SOURCE)"
endif
