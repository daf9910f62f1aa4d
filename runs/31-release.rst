Run 31: release run of release 1.2
==================================

Run 31 is ``make flag-signoff VARIANT=flag SIGNOFF_ARGS=--release
THREADS=8`` from a clean clone of commit 95bca15, beside the project's
checkout, with an empty build folder, on sign-off 1.6d. It took 51 minutes.

Rebuilt layouts
---------------

The run built release 1.1's layout first, whose final DEF was run 28's byte
for byte, and the ECO's final DEF was run 30's byte for byte. The default
build of the same commit (``make gds THREADS=8`` in a second clean clone,
2 minutes 27 seconds) gave run 14's:

.. code-block:: text

   104b4985f99e3d9e...  build/flow/final/hstx.def            (release 1.0, run 14)
   5064f9d703b1e522...  build/compact/flow/final/hstx.def    (release 1.1, run 28)
   2893ee66ec0d992c...  build/flag/flow/final/hstx.def       (release 1.2, runs 30 and 31)

The derivation and the ECO stage printed what they printed in run 30: three
changed endpoints, three walks, 12 new cells on 15 fill cells, 36 touched
nets, 16 untouched signal nets moved and no clock net.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        42 of 42 items passed, 136 s
   PASS  frozen       6 of 6 items passed, 208 s
   PASS  bench        16 of 16 items passed, 311 s
   PASS  drc          3 of 3 items passed, 1011 s
   PASS  mutants      2 of 2 items passed, 1367 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 74 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hstx-flag: 32 passed; not applicable: lock, levels

The clone lay outside the project's folder, where no locked copy is
present, so the lock check had nothing to compare there. In the project's
checkout at the same commit ``signoff lock`` and ``signoff run
signoff/hstx_flag.toml --only lock`` pass. The goals held cells_moved at 0
(0), cells_added at 48 (12), nets_rerouted at 60 (53) and the die area at
3,816,000 um2 (3,814,298). As a release of over 10,000 cells, DRC ran the
kit's main rules only, which run 30 passed together with the extra ones on
the same layout. The planted mutant of the new logic was caught by the
errors run.

Own checks
----------

Every own script passed (``make`` exit status 0):

.. code-block:: text

   scan-shift: PASS
   RESETX PASS
   gating: 99.53 % = 9494 of 9539 flops behind 380 clock gates in build/flag/flow/final/hstx.odb (limit 90 %)
   uncommitted ones  PASS    24.0 s  uncommitted: 143360 samples of 35840 chips checked, latency 6 cycles, 6 switch points judged (3 with overrun due), overrun at most 29.0 ns after its switch point
   all runs            279.6 s
   reset-seeds: 32 of 32 runs passed
   handoff-check: 27 passed, 0 failed
   edge-usage: every side under 100% on every layer
   input-antennas: 81 inputs of build/flag/flow/final/hstx.def, worst 55.4 of 200 (clk), 80 with a diode at the pin (within 30 um, joined no later than the first gate)
   equiv: PASS
   route-judge-trial: the judgement failed as it must: route-judge-trial: the global route overflows at 127812 gcells

The power points gave 6.485 mW at full load, 13.6% idle and 25.3% on one
carrier, the clock check 2.506 / 0.338 ns (clk) and 2.060 / 0.353 ns
(fab_clk) of insertion and skew at the slow corner, the fence edges 94.4%
at worst in the ECO's own global route, and the equivalence checker proved the ECO's
netlist equal to the patched RTL in 9 s. The pin table of the integration
notes matches the final DEF.

Before and after
----------------

Every figure of the table in the run record of runs 29 and 30 is the same
in run 31: setup +0.727 ns (func, slow), hold +0.047 ns (func, fast) and
+0.058 ns (shift, fast), static drop 0.036% on VDD and 0.034% on VSS, wire
length 3,447,361 um against run 28's 3,446,669 um, 0 DRC violations.

Not checked
-----------

The u_in unit bench was not run on the patched RTL. DRC density, the
inside of the memories and scan capture are left out, as in the releases
before.
