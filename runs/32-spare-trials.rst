Runs 32 to 37: release 1.3 layout trials
========================================

Release 1.3 lays out release 1.2's patched RTL afresh in release 1.1's
outline with clusters of spare cells (specification, Release 1.3: spare
cells). Every trial is ``make VARIANT=spare gds`` on seven or eight
threads, each in about three minutes, on the patched synthesis of 30,955
logic cells. The figures are the ECO stage's final ones (slow setup, fast
hold, func) and its clock report at the slow corner.

Run 32: the scripts' first layout
---------------------------------

The first plan put two-row clusters of 19 spares and six hold ties, 84 of
them, with a pin keep-out of 25 um. The layout routed with no router or
antenna violation at +0.870 ns setup and +0.058 ns hold, but sign-off's
extraction, run for the ECO stage, failed:

.. code-block:: text

   fail slow_1p08V_125C: 504 of 46643 loaded nets have no or partial parasitics (unrouted or open?): spare_01_hold0, spare_01_hold1, spare_01_hold2, spare_01_hold3, spare_01_hold4 and 499 more

Each hold net carried its tie's name, and the two shared a name in the
parasitics. The nets are now named ``spare_NN_holdK_low``. This layout was
the one that the plan's review read (review rows SP1 to SP9).

Run 33: the reviewed plan, with its own pins
--------------------------------------------

With the review's fixes (three-row clusters of 25 spares and seven hold
ties, nand3, nor3, a second and2, a delay cell and two diodes added, a 60
um pin keep-out, units without their clock gates, the reach counted over
synthesized cells) the plan came to 77 clusters. The layout routed clean
at +0.944 ns and +0.073 ns, with clk at 2.449 / 0.452 ns and fab_clk at
2.149 / 0.507 ns (insertion / skew). The spare check passed (reach 177.5
um), the planted-fault trial caught 7 of 7, and input antennas passed at
64.3 of 200 with 76 of 81 inputs having a diode at the pin.

A sign-off run of this layout (stopped in DRC's extra rules once the
layout had been replaced) passed bench, equiv, parasitics, electrical,
corners, slack, exceptions, clocks, constrained, sdc, coverage, gatesim,
macros, power, routing, rtl, ir, lvs and mutants, and failed the frozen
check:

.. code-block:: text

   fail pins: 117 changes: fab_clk (was Metal4 826.94 1543.28 827.14 1544.0, is Metal2 839.42 1543.28 839.62 1544.0), ...
   fail pin_order: 87 changes: ...

Pin placement follows the netlist, and the patched netlist moved 117 of
release 1.1's pins. Stage ``1_pins`` now puts every signal pin where
release 1.1's floorplan put it (129 of 129).

The skew was higher than release 1.1's (0.291 / 0.384 ns after the tree).
A control run of the same netlist without spares (compact settings, six
threads, to the tree only) gave 0.480 / 0.465 ns, against 0.484 / 0.528
ns with them, so most of the rise comes with the new netlist, and the
clusters add up to about 0.06 ns on fab_clk.

Runs 34 to 37: release 1.1's pins and the gate enables
------------------------------------------------------

=====  =================================  =========  =======  ===============  ===============
run    change                             setup ns   hold ns  clk ins / skew   fab_clk
=====  =================================  =========  =======  ===============  ===============
34     release 1.1's pins                 +0.327     +0.053   2.413 / 0.417    2.190 / 0.482
35     setup repair margin 0.4 ns         +0.380     +0.054   2.517 / 0.504    2.102 / 0.314
36     and wires buffered over 400 um     +0.753     +0.046   2.612 / 0.548    2.175 / 0.388
37     and wires buffered over 600 um     +0.524     +0.058   2.350 / 0.428    2.182 / 0.416
=====  =================================  =========  =======  ===============  ===============

With release 1.1's pins the plan came to 84 clusters. The worst path of
run 34 runs from u_seq in the sequencer's column to u_cmb's logic at the
east end and back to u_cmb's unit gate beside the clock pins, and two x1
inverters drove its 1.3 mm wires:

.. code-block:: text

     4    0.223    1.396    1.017    4.320 ^ _4084_/Y (sg13g2_inv_1)
     1    0.234    1.418    1.717    6.145 v rebuffer2333/Y (sg13g2_inv_1)

The estimate at placement took the path for fast enough, so neither a
larger repair margin (run 35, +0.380 ns, the x1 inverter rebuffer2300 still
on 0.230 pF) nor timing repair touched it. Buffering every wire longer
than 400 um cured it (+0.753 ns), but the extra buffers took clk's
insertion to 2.612 ns of the 2.7 ns allowed. At 600 um the path ends at
+0.524 ns and the clocks keep 0.35 ns of insertion and 0.17 ns of skew in
hand. Run 37's settings (``SETUP_SLACK_MARGIN = 0.4``, ``REPAIR_MAX_WIRE =
600``) are the release's, since the spare plan allows a spare leg 0.3 ns
on a gate enable. In run 36 input antennas passed at 58.5 with 78 of 81
inputs having a diode at the pin, and the spare check at 179.8 um.

Not checked in these trials: DRC, antenna, structure, crossings and the
rest of sign-off ran only on run 33's layout, and the fence edge check ran
on none of them. Read afterwards from their global routes, runs 34, 35 and
37 had one to five gcells at 100% on the fabric fence's south or east
side, and run 36 none; run 38, the first record run on run 37's layout,
failed that check, and run 39 is the layout that passes it.
