Run 45: release 1.5's record run
================================

Run 45 is ``make signoff VARIANT=mend SIGNOFF_ARGS="--record --only
bench,power,slack,exceptions,constrained,sdc,size,placement,routing,parasitics,corners,goals,frozen"
THREADS=8`` in the main checkout at commit 2818dfe, on run 44's layout
(final DEF sha256 9d6ee812..., which the build at this commit gave again).
The sign-off groups it ran are those whose figures the record keeps, with
frozen and goals. It rebuilt release 1.1's layout for the frozen start
(run 28's final DEF byte for byte), built the power points and the views
that ``views/mend`` holds, and took 54 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 224 s
   PASS  slack        42 of 42 items passed, 393 s
   PASS  bench        16 of 16 items passed, 442 s
   PASS  power        4 of 4 items passed, 605 s
   PASS  routing      6 of 6 items passed, 712 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL hstx-mend (not signed off): 13 passed; not applicable: record

Sign-off's figures: setup +0.774 ns (func, slow), hold +0.053 ns (func,
fast) and +0.074 ns (shift, fast), 30,887 logic cells, build 28,889
cycles. The own checks:

.. code-block:: text

   scan-shift: PASS   (8 chains, 152 spare flops in none)
   RESETX PASS
   utilization: 66.61 % ... spares 2280 cells, 28958 um2
   gating: 99.53 % = 9495 of 9540 flops behind 380 clock gates
   reset-seeds: 32 of 32 runs passed
   handoff-check: 27 passed, 0 failed
   pin-table: doc/integration.rst matches build/mend/flow/final/hstx.def (129 signal pins, 2 supply nets)
   edge-usage: every side under 100% on every layer   (93.3% at worst, Metal4)
   input-antennas: 81 inputs ..., worst 59.8 of 200 (fab_data[61]), 65 with a diode at the pin
   spare-check: reach 174.5 um at u_sel.u_setup._3588_ (limit 200 um)
   spare-find: 24 spares from 5 clusters, ... longest leg 396 um, 14 spares with a leg over 200 um
   spare-eco-trial: PASS
   UNIT PASS
   mend-bench-trial: PASS, all 4 release 1.5 runs failed on release 1.4's RTL from 2 starts with their symptoms
   spare-check-trial: FAIL, 6 of 8 faults caught

The bench's 34 runs took 787 s from both starts, every one passing.

The spare check's trial
-----------------------

The trial could not plant two of its faults on this layout:

.. code-block:: text

   spare-check-trial: beyond reach: MISSED, the fault could not be planted: placement of rebuffer2568 not found
   spare-check-trial: used up: MISSED, the fault could not be planted: no logic cell or no nor3 spare found

The logic cell that the trial takes is the load of the first net in the
DEF between two cells that are not spares, here a buffer of repair, whose
component line carries ``+ SOURCE TIMING`` ahead of its placement, which
the trial's pattern did not allow. Release 1.3's first such load had been
a cell of synthesis. With the pattern allowing the attribute, the fault
was planted and then missed, since the check judges the reach over the
cells of synthesis only and a moved buffer is no fault of it. The trial
now takes the first such load that synthesis made (``flow/spare_faults.py``)
and catches 8 of 8 faults on this layout, on its placed layout and on
release 1.3's:

.. code-block:: text

   spare-check-trial: beyond reach: caught: spare-check: u_seq._153_ lies 602.8 um from the nearest complete cluster, over 200
   spare-check-trial: used up: caught: spare-check: u_seq.chip[11]$_DFFE_PP0P_ lies 723.5 um from the nearest free sg13g2_nor3_1, over 200
   spare-check-trial: PASS, 8 of 8 faults caught

Power
-----

Full load 6.509 mW, idle 0.928 mW (14.3%), one carrier 1.674 mW (25.7%).
Idle rose by 0.012 mW over release 1.4 and stays under its 15% limit. The
split by category (``make power-share``) was not run.

=======================================  ======================  ======================
figure                                   release 1.4 (run 43)    release 1.5 (run 45)
=======================================  ======================  ======================
setup WNS, func slow                     +0.761 ns               +0.774 ns
hold WNS, func fast / shift fast         +0.068 / +0.068 ns      +0.053 / +0.074 ns
clk insertion / skew, slow               2.440 / 0.461 ns        2.324 / 0.347 ns
fab_clk insertion / skew, slow           2.154 / 0.429 ns        1.845 / 0.246 ns
standard cells, full load                6.519 mW                6.509 mW
idle / one carrier                       14.1% / 25.6%           14.3% / 25.7%
fence sides, worst                       93.3% (ECO route)       93.3%
input antennas, worst                    62.4 of 200             59.8 of 200
spare clusters, reach                    78, 177.7 um            76, 174.5 um
=======================================  ======================  ======================
