Run 46: release 1.5's release run
=================================

Run 46 is ``make signoff VARIANT=mend SIGNOFF_ARGS=--release THREADS=8``
in a clean clone of commit 4a882db with an empty build folder, on sign-off
1.6d. It rebuilt release 1.1's layout for the frozen start (final DEF
sha256 5064f9d7..., run 28's byte for byte) and release 1.5's layout (final
DEF 9d6ee812..., run 44's and run 45's byte for byte), built the power
points and views, and ran the sign-off command with its release bars, then
every own script. It took 144 minutes, with a ``make ci`` in another clean
clone of the same commit beside it for most of that time. Every part
passed.

.. code-block:: text

   N/A   lock         (no lock in the clone, so nothing was compared)
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 506 s
   PASS  bench        16 of 16 items passed, 906 s
           note: the runs took 307 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 1277 s
   PASS  crossings    7 of 7 items passed, 1296 s
   PASS  coverage     3 of 3 items passed, 1677 s
   PASS  gatesim      24 of 24 items passed, 2072 s
   PASS  rtl          7 of 7 items passed, 2127 s
   PASS  ir           2 of 2 items passed, 2138 s
   PASS  lvs          12 of 12 items passed, 2169 s
   PASS  drc          3 of 3 items passed, 2346 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 3083 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  faults       3 of 3 items passed, 651 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hstx-mend: 32 passed; not applicable: lock, levels

Sign-off's figures: setup +0.774 ns (func, slow), hold +0.053 ns (func,
fast) and +0.074 ns (shift, fast), IR drop 0.048% (VDD) and 0.044% (VSS),
0 DRC violations (the kit's main rules), LVS clean over 128,484 instances,
no antenna violation, 99.72% of lines and 96.82% of branches covered,
mutants 29 of 30 and 17 of 20 (survivors 17, 102, 104 and 109, as in every
release), and the three planted faults of the repairs caught. The bench's
twelve sign-off runs took 307 s against the 40 s aim.

The own scripts
---------------

.. code-block:: text

   SCAN PASS
   scan-shift: PASS
   RESETX PASS
   gating: 99.53 % = 9495 of 9540 flops behind 380 clock gates
   own-counts: PASS
   reset-seeds: PASS   (32 of 32 random-start resets)
   handoff-check: 27 passed, 0 failed
   pin-table: doc/integration.rst matches build/mend/flow/final/hstx.def (129 signal pins, 2 supply nets)
   edge-usage: every side under 100% on every layer
   input-antennas: PASS
   spare-check: PASS
   spare-check-trial: PASS, 8 of 8 faults caught
   spare-find: 24 spares from 5 clusters, ... longest leg 396 um, 14 spares with a leg over 200 um
   spare-eco-trial: PASS
   UNIT PASS
   mend-bench-trial: PASS, all 4 release 1.5 runs failed on release 1.4's RTL from 2 starts with their symptoms

Not run
-------

The kit's extra DRC rules, density and the memories' insides (black boxes
to DRC and LVS), as in every release run. ``make power-share`` was not run
on release 1.5.
