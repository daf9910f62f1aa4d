# PAD ECO RULES
.PHONY: pad-base pad-source

# START
# Release 1.3's layout is built, or found up to date, by the spare build of the same checkout.
pad-base:
	$(MAKE) --no-print-directory VARIANT=spare gds THREADS=$(THREADS)

# PATCHED SOURCES
pad-source:
	@echo "eco-source: $(ECO_SOURCE) holds the sources with $(ECO_PATCHES)"
