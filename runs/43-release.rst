Run 43: release 1.4's release run
=================================

Run 43 is ``make pad-signoff VARIANT=pad SIGNOFF_ARGS=--release THREADS=8``
in a clean clone of commit 4da282f with an empty build folder, on sign-off
1.6d. It took 65 minutes 26 seconds. The run built release 1.1's floorplan
and release 1.3's layout from the RTL, and release 1.3's final DEF came out
as run 40's (sha256 48333323...), which make checked before the ECO:

.. code-block:: text

   pad-start-check: build/spare/flow/final/hstx.def is release 1.3's (4833332331335c25...)
   spare-find: cluster 18 holds the whole change, longest leg 197 um
   eco-prove: PASS

The ECO stage then gave run 42's final DEF byte for byte (sha256
d803eb09...), and the sign-off command passed every group at the release
bars:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  slack        42 of 42 items passed, 95 s
   PASS  gatesim      24 of 24 items passed, 690 s
   PASS  lvs          12 of 12 items passed, 883 s
   PASS  drc          3 of 3 items passed, 903 s
   PASS  ir           2 of 2 items passed, 955 s
   PASS  rtl          7 of 7 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1248 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       2 of 2 items passed, 100 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hstx-pad: 32 passed; not applicable: lock, levels

Lock had nothing to compare in the clone, which has no copy of the locked
files' source beside it; in the checkout ``signoff lock`` passes. Both
planted faults of the new logic fail the chained pad run ("unexpected
flag: fab_err 0010"). The frozen check holds ports, pins, pin order,
outline, base layers, the clock tree and TopVia1 to TopMetal2 at 0
changes, and the goals hold cells added, removed, resized and moved at 0
and 16 nets rerouted of 40. DRC ran the kit's 590 main rules with 0
violations, LVS found 0 opens and 0 shorts, and the equivalence check
proved the final netlist's 9,551 registers against the synthesis.

Every own check passed:

.. code-block:: text

   scan-shift: PASS
   RESETX PASS
   gating: 99.53 % = 9494 of 9539 flops behind 380 clock gates
   reset-seeds: PASS
   UNIT PASS
   handoff-check: 27 passed, 0 failed
   edge-usage: every side under 100% on every layer
   input-antennas: PASS
   pad-prove-trial: the proof failed as it must
   pad-eco-trial: move: the stage failed as it must
   pad-eco-trial: clock: the stage failed as it must
   def-wires: PASS
   pad-wires-trial: the comparison failed as it must
   spare-check: PASS
   spare-check-trial: PASS, 8 of 8 faults caught
   gds-layers: verdict PASS (8 layers differ, every one allowed)
   mask-compare-trial: PASS, the comparison failed on the moved cell
   equiv: PASS
   pad-bench-trial: the pad run failed on release 1.3's RTL as it must

Afterwards the same clone built the release, the compact derivative and
release 1.2 (``make gds`` with and without ``VARIANT=compact`` and
``VARIANT=flag`` at eight threads): their final DEFs are runs 14's, 28's
and 31's byte for byte (104b4985..., 5064f9d7..., 2893ee66...).

=======================================  ======================  ======================
figure                                   release 1.3 (run 40)    release 1.4 (run 43)
=======================================  ======================  ======================
setup WNS, func slow                     +0.759 ns               +0.761 ns
hold WNS, func and shift fast            +0.068 ns               +0.068 ns
clk insertion / skew, slow               2.439 / 0.461 ns        2.440 / 0.461 ns
fab_clk insertion / skew, slow           2.154 / 0.429 ns        2.154 / 0.429 ns
standard cells, full load                6.519 mW                6.519 mW
idle / one carrier                       14.1% / 25.6%           14.1% / 25.6%
static drop, VDD / VSS                   0.043% / 0.053%         0.043% / 0.053%
coverage, lines / branches               99.72% / 96.65%         99.72% / 96.65%
mutants, all / control                   29 of 30 / 17 of 20     29 of 30 / 17 of 20
cells added, removed, moved              a new layout            0, 0, 0
nets rerouted                            a new layout            16
masks changed against release 1.3        n/a                     Via1 to Metal5 (8)
spares free / used                       1,950 / 0               1,947 / 3
patched bench in sign-off                144 s                   105 s
=======================================  ======================  ======================

Not checked here: the kit's extra DRC rules (the main rules only, as in
the earlier release runs), density and fill, and the merged chip top.
