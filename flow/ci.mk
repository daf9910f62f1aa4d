# CONTINUOUS INTEGRATION
# Each step runs only if every step before it passed. The sign-off bench and mutants of the release and
# of release 1.4's patched copy run side by side, on seven threads each. Release 1.4's copy holds release
# 1.2's and 1.3's patches and its own, so its bench is a superset of theirs, run on release 1.4's RTL; the
# bench of releases 1.2 and 1.3's own copy is left to their sign-off. The release and release 1.3 are each
# placed, proved and checked early, and release 1.3's spares are checked at placement, against planted
# faults too. The compact derivative, whose layout release 1.1 signed off, is left to make signoff: its
# floorplan is still built here for release 1.3's pins, and its feed points are release 1.3's. Release
# 1.4's ECO needs release 1.3's routed layout, so it is left to make pad-signoff.
.PHONY: ci ci-benches ci-bench-release ci-bench-flag ci-bench-spare ci-bench-pad
ci-benches: ci-bench-release ci-bench-pad
ci-bench-release:
	$(MAKE) --no-print-directory signoff-bench THREADS=7
ci-bench-flag:
	$(MAKE) --no-print-directory signoff-bench VARIANT=flag THREADS=7
ci-bench-spare:
	$(MAKE) --no-print-directory signoff-bench VARIANT=spare THREADS=7
ci-bench-pad:
	$(MAKE) --no-print-directory signoff-bench VARIANT=pad THREADS=7

ci:
	$(MAKE) model-test
	$(MAKE) vectors-check
	$(MAKE) model-test-patched VARIANT=pad
	$(MAKE) vectors-check-patched VARIANT=pad
	$(MAKE) -j 2 ci-benches
	$(MAKE) bench
	$(MAKE) bench-rules-check
	$(MAKE) reset-seeds
	$(MAKE) unit-in-patched VARIANT=pad
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) signoff-early
	$(MAKE) check-floorplan
	$(MAKE) feed-points-check
	$(MAKE) place VARIANT=spare
	$(MAKE) equiv VARIANT=spare
	$(MAKE) signoff-early VARIANT=spare
	$(MAKE) check-floorplan VARIANT=spare
	$(MAKE) feed-points-check VARIANT=spare
	$(MAKE) spare-check VARIANT=spare SPARE_CHECK_DEF=build/spare/flow/results/6_place.def
	$(MAKE) spare-check-trial VARIANT=spare SPARE_CHECK_DEF=build/spare/flow/results/6_place.def
