Run 42: release 1.4's record run
================================

Run 42 is ``make pad-signoff VARIANT=pad SIGNOFF_ARGS="--record --only
bench,power,slack,exceptions,constrained,sdc,size,placement,routing,parasitics,corners,goals,frozen"
THREADS=8`` in the main checkout at commit 9fc4e3d, on the ECO layout of the
patch's second form (final DEF sha256 d803eb09...). The sign-off groups it
ran are those whose figures the record keeps, with frozen and goals. It
built the power points and views that ``views/pad`` now holds, and took 34
minutes.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 90 s
   PASS  slack        42 of 42 items passed, 132 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  power        4 of 4 items passed, 248 s
   PASS  routing      6 of 6 items passed, 257 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL hstx-pad (not signed off): 13 passed; not applicable: record

Sign-off's figures: setup +0.761 ns (func, slow), hold +0.068 ns (func and
shift, fast), cells added, removed, resized and moved 0, nets rerouted 16,
and router violations 0. Every own check of ``make pad-signoff`` passed:

.. code-block:: text

   scan-shift: PASS
   RESETX PASS
   gating: 99.53 % = 9494 of 9539 flops behind 380 clock gates
   reset-seeds: 32 of 32 runs passed
   UNIT PASS
   handoff-check: 27 passed, 0 failed
   edge-usage: every side under 100% on every layer
   input-antennas: 81 inputs of build/pad/flow/final/hstx.def, worst 62.4 of 200 (fab_data[14])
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

The release bench took 297 s for its 26 runs (the twelve sign-off runs from
both start states, and the pad run alone). ``make pad-bench-trial`` came
after this run: the pad run fails on release 1.3's RTL with "unexpected
flag: fab_err 0010" at the first pad sent with the timing set.

The views
---------

The LEF equals release 1.3's byte for byte. The five timing models move by
at most 4.0 ps (slow, both modes), 2.1 ps (typical) and 1.2 ps (fast)
against release 1.3's (``flow/lib_diff.py``). Their slew index points move
with the layout's largest slew, by 0.2 ps. The chip-level load of the
views passes 27 of 27 checks.

Power
-----

``make power-share-diff VARIANT=pad`` against run 40's power runs puts
release 1.4 within 0.0002 mW of release 1.3 at every point: full load 6.519
mW, idle 0.916 mW (14.1%), one carrier 1.668 mW (25.6%). The workload sends
no pad, so the three spares hardly switch in it.

=======================================  ======================  ======================
figure                                   release 1.3 (run 40)    release 1.4 (run 42)
=======================================  ======================  ======================
setup WNS, func slow                     +0.759 ns               +0.761 ns
hold WNS, func and shift fast            +0.068 ns               +0.068 ns
clk insertion / skew, slow               2.439 / 0.461 ns        2.440 / 0.461 ns
fab_clk insertion / skew, slow           2.154 / 0.429 ns        2.154 / 0.429 ns
standard cells, full load                6.519 mW                6.519 mW
idle / one carrier                       14.1% / 25.6%           14.1% / 25.6%
fence sides, worst                       94.1%                   93.3% (the ECO's route)
input antennas, worst                    62.4 of 200             62.4 of 200
spares free / used                       1,950 / 0               1,947 / 3
=======================================  ======================  ======================

Not run here: lock, design, coverage, mutants, gate simulation,
equivalence and RTL checks, structure, crossings, grid, antenna, IR drop,
DRC, LVS, clocks, electrical, rebuilt, levels and faults. They belong to the
release run.
