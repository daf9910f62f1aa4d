# CONTINUOUS INTEGRATION
# Each step runs only if every step before it passed. The sign-off bench, mutants and coverage of the
# release and of release 1.5's patched copy run side by side, on seven threads each. Release 1.5's copy
# holds release 1.2's and 1.4's patches and its own, so its bench is a superset of theirs, run on release
# 1.5's RTL; the benches of the copies of releases 1.2 to 1.4 are left to their sign-off. The release and
# release 1.5 are each placed, proved and checked early, and release 1.5's spares are checked at
# placement, against planted faults too. The compact derivative, whose layout release 1.1 signed off, is
# left to make signoff: its floorplan is still built here for release 1.5's pins, and its feed points are
# release 1.5's. Release 1.4's ECO needs release 1.3's routed layout and is left to make pad-signoff.
.PHONY: ci ci-benches ci-bench-release ci-bench-mend
CI_BENCH = lock,design,bench,mutants,coverage
ci-benches: ci-bench-release ci-bench-mend
ci-bench-release:
	$(MAKE) --no-print-directory signoff-bench SIGNOFF_BENCH=$(CI_BENCH) THREADS=7
ci-bench-mend:
	$(MAKE) --no-print-directory signoff-bench SIGNOFF_BENCH=$(CI_BENCH) VARIANT=mend THREADS=7

ci:
	$(MAKE) model-test
	$(MAKE) vectors-check
	$(MAKE) model-test-patched VARIANT=mend
	$(MAKE) vectors-check-patched VARIANT=mend
	$(MAKE) -j 2 ci-benches
	$(MAKE) bench
	$(MAKE) bench-rules-check
	$(MAKE) reset-seeds
	$(MAKE) unit-in-patched VARIANT=mend
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) feed-points-check
	$(MAKE) place VARIANT=mend
	$(MAKE) equiv VARIANT=mend
	$(MAKE) signoff-early VARIANT=mend
	$(MAKE) check-floorplan VARIANT=mend
	$(MAKE) feed-points-check VARIANT=mend
	$(MAKE) spare-check VARIANT=mend SPARE_CHECK_DEF=build/mend/flow/results/6_place.def
	$(MAKE) spare-check-trial VARIANT=mend SPARE_CHECK_DEF=build/mend/flow/results/6_place.def
