Run 40: release 1.3's release run
=================================

Run 40 is ``make signoff VARIANT=spare SIGNOFF_ARGS=--release THREADS=8``
in a clean clone of commit e9d36ca with an empty build folder, on sign-off
1.6d. It rebuilt release 1.1's layout for the frozen start and the pins,
wrote the patched copy of the sources, synthesized it (30,955 logic
cells), laid it out with 78 spare clusters (final DEF sha256 48333323...,
run 39's byte for byte), built the power points and views, and ran the
sign-off command at the release bars:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 333 s
   PASS  slack        42 of 42 items passed, 238 s
   PASS  ir           2 of 2 items passed, 1187 s
   PASS  lvs          12 of 12 items passed, 1274 s
   PASS  drc          3 of 3 items passed, 1298 s
   PASS  mutants      2 of 2 items passed, 1680 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       1 of 1 items passed, 150 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hstx-spare: 32 passed; not applicable: lock, levels

The clone has no locked copy beside it, so lock had nothing to compare
(in the checkout ``signoff lock`` passes). DRC ran the kit's main rules;
the extra rules, which a release run of this size leaves out, passed on
run 38's layout. The committed views equal the built ones, the frozen
check holds ports, pins, pin order and outline to release 1.1's final DEF,
and the planted fault of release 1.2 failed the bench.

Own checks
----------

Every own script passed, in 65 minutes for the whole run:

.. code-block:: text

   power: idle                                0.916 mW over 2.000 ms,  14.1% of full load  pass (limit 15%)
   power: one carrier, five 16QAM codes       1.668 mW over 2.000 ms,  25.6% of full load  pass (limit 40%)
   scan-shift: PASS
   RESETX PASS
   own-counts: PASS
   reset-seeds: 32 of 32 runs passed
   handoff-check: 27 passed, 0 failed
   pin-table: doc/integration.rst matches build/spare/flow/final/hstx.def (129 signal pins, 2 supply nets)
   edge-usage: every side under 100% on every layer
   input-antennas: 81 inputs of build/spare/flow/final/hstx.def, worst 62.4 of 200 (fab_data[14]), 78 with a diode at the pin
   spare-check: PASS
   spare-check-trial: PASS, 7 of 7 faults caught
   spare-find: 24 spares from 5 clusters, wire 10319 um in all, longest leg 345 um, 14 spares with a leg over 200 um
   spare-eco-trial: 0 cells changed, 5 nets with other wires (5 touched), 0 clock nets moved, router violations 0, antenna violations 0, overflow 0
   PASS  frozen       7 of 7 items passed, 59 s

The patched bench passed its 24 runs, the gating share is 99.53% with the
156 spare flops left out (97.93% with them counted as ungated), and the
spare check found every synthesized cell within 177.7 um of a complete
cluster. The spare finder's answer is the one of run 39 (run record of
run 39).

Release 1.1's layout in the clone
---------------------------------

The same tree's default build, made afterwards in the clone, gave run 14's
final DEF byte for byte, but the compact build that the run had made for
its frozen start, and the flag build on it, did not:

.. code-block:: text

   104b4985f99e3d9ea5256bbd1122c7f40461cbe12e0ae817af6181443d4319b1  build/flow/final/hstx.def
   7f1e8c7ef99afc3ecd554e369bce41b3b26a3bfd8104cf105fc46d6bab7777ec  build/compact/flow/final/hstx.def
   25394784255038926624a751a03c06c4bbf595ef55b1c539632721c41e93fcbb  build/flag/flow/final/hstx.def
   4833332331335c25d6a76da91ff1c9c5f4f310afda0c22ebcca149c34df7de7e  build/spare/flow/final/hstx.def

Release 1.3's sign-off makes the compact build from inside its own make,
and the compact make took ``REPAIR_MAX_WIRE`` (600 um), which release 1.3
exports and no release setting defined, from the environment. So its
placement repair buffered long wires as release 1.3's does. Release 1.3's
own layout is unaffected (its DEF is run 39's), and the frozen check kept
only what placement repair never touches: ports, pins, pin order and
outline. Commit f3566cf gives every setting that release 1.3 exports a
release default. Two checks followed:

- Sign-off's frozen check of run 40's final DEF against release 1.1's
  true final DEF (5064f9d7..., rebuilt in the checkout) passed:
  ``PASS  frozen       4 of 4 items passed, 57 s``.
- A clean clone of f3566cf with an empty build folder built release 1.3
  (``make VARIANT=spare gds spare-start``), then the flag and default
  builds, in ten minutes, and gave run 40's, run 28's, run 31's and run
  14's final DEFs byte for byte:

.. code-block:: text

   104b4985f99e3d9ea5256bbd1122c7f40461cbe12e0ae817af6181443d4319b1  build/flow/final/hstx.def
   5064f9d703b1e522ebd67d34adba225e3bb3782cc0c2e5474c3b14c1e1639d9f  build/compact/flow/final/hstx.def
   2893ee66ec0d992c9843e8da56e94ae62df9f8cfa79514afa0e608c35ed74b80  build/flag/flow/final/hstx.def
   4833332331335c25d6a76da91ff1c9c5f4f310afda0c22ebcca149c34df7de7e  build/spare/flow/final/hstx.def

Before and after
----------------

=================================  ====================  ====================  ====================
figure                             release 1.1 (run 28)  release 1.2 (run 31)  release 1.3 (run 40)
=================================  ====================  ====================  ====================
logic cells (synthesis)            31,162                31,162 and 12 added   30,955
spare cells                        none                  none                  2,496 (1,716 gates
                                                                               and flops)
utilization, synthesized area      66.64%                66.63%                66.63%, 67.45% with
                                                                               spares
setup WNS, func slow               +0.727 ns             +0.727 ns             +0.759 ns
hold WNS, func / shift fast        +0.047 / +0.058 ns    +0.047 / +0.058 ns    +0.068 / +0.068 ns
clk insertion / skew, slow         2.506 / 0.338 ns      2.506 / 0.338 ns      2.439 / 0.461 ns
fab_clk insertion / skew, slow     2.060 / 0.353 ns      2.060 / 0.353 ns      2.154 / 0.429 ns
standard cells, full load          6.484 mW              6.485 mW              6.519 mW
idle                               0.885 mW (13.6%)      0.885 mW (13.6%)      0.916 mW (14.1%)
one carrier                        1.639 mW (25.3%)      1.640 mW (25.3%)      1.668 mW (25.6%)
static drop, VDD / VSS             0.036% / 0.034%       0.036% / 0.034%       0.043% / 0.053%
wire length                        3.447 m               3.447 m               3.468 m
DRC violations (main rules)        0                     0                     0
=================================  ====================  ====================  ====================

The clock figures come from the flow's clock check on the final layout,
the power from ``make power-points``, the rest from sign-off.

Not checked in this run: lock (no locked copy beside the clone), the DRC
extra rules, and the reach of the spares once a change has taken some
(review row SP4). The release run was not repeated on commit f3566cf, whose
change keeps release 1.3's DEF (checked above).
