Run 38: release 1.3's first record run
======================================

Run 38 is ``make signoff VARIANT=spare SIGNOFF_ARGS=--record THREADS=8`` in
a worktree of commit 27a3b17 with a build folder of its own. It rebuilt
release 1.1's layout for the frozen start and the pins, laid out release
1.3 with run 37's settings (final DEF sha256 5e60b7dd...), built the power
points and the views (committed in ``views/spare`` from the same layout),
and ran the sign-off command with ``signoff/hstx_spare.toml``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 188 s
   PASS  slack        42 of 42 items passed, 185 s
   PASS  drc          3 of 3 items passed, 2186 s
   PASS  faults       1 of 1 items passed, 161 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hstx-spare: 31 passed; not applicable: lock, levels, record

The worktree has no locked copy beside it, so lock had nothing to compare.
DRC ran the kit's main and extra rules. The planted fault of release 1.2
(the flag set at the table clear) failed the bench, as it must. The frozen
check held ports, pins, pin order and outline to release 1.1's final DEF;
its figures count every cell as moved, since the layout is new.

Own checks
----------

Two own checks failed on this layout, and both were fixed before the next
layout (run 39):

.. code-block:: text

   edge-usage: Metal5 at 100.0% on the south side at y 912.67 um, 5 gcells at 100% or more, at or above the limit of 100%
   FAIL  power          workload: 7.482 mW from the SAIF against 7.546 mW reported (0.85%), 168 pins unannotated

- Cluster 73 stood inside the fabric fence 17 um above its south side and
  53 um from its east side, where the wires that cross the sides gather.
  The same cluster stood there in runs 34 to 37, whose routes had one
  gcell at 100% on that corner's sides in runs 34 and 35, none in run 36
  and these five in run 37, the same layout as this one, so the corner was
  only just routable with it. The plan now keeps
  clusters 40 um from the fence's south and east sides, inside and out
  (``SPARE_EDGE_KEEPOUT``), the depth of the low-density rows outside.
- The 168 unannotated pins were the spare diodes' inputs, which are on no
  net and carry no activity. The views' power check now counts pins on no
  net apart and still fails on any other unannotated pin.

The other own checks passed:

.. code-block:: text

   scan-shift: PASS
   RESETX PASS
   utilization: 66.63 % = 2480320 um2 of 33269 cells in build/spare/flow/synth/hstx.v over a core of 3722800 um2
   utilization of the layout's own cells, fill and taps aside: 74.81 %
   utilization: spares 2520 cells, 32006 um2; the layout's own cells without them 73.95 %
   gating: 99.53 % = 9494 of 9539 flops behind 380 clock gates (limit 90 %)
   gating: 168 spare flops left out, clocked by nothing; counted as ungated the share would be 97.81 %
   power: idle        0.878 mW over 2.000 ms,  13.5% of full load  pass (limit 15%)
   power: one carrier, five 16QAM codes  1.633 mW over 2.000 ms,  25.1% of full load  pass (limit 40%)
   reset-seeds: 32 of 32 runs passed

The spare count of the utilization leaves out the 168 unconnected diodes,
whose class it skips like every antenna cell. The patched bench passed its
24 runs (twelve from zeros and from ones), its ``uncommitted`` run judging
nine switch points, five with the flag due, each shown at ``fab_clk`` edge
2.

Spares
------

.. code-block:: text

   clusters 84, complete 84
   spares 2100, free 2100, used 0; gates and flops 1848, 5.97% of the 30955 synthesized logic cells
   reach 179.8 um at u_tti4.dout_q[38]$_DFF_PP0_ (limit 200 um)
   spare-check: PASS

``make spare-find VARIANT=spare`` on the same layout, for release 1.2's
change remapped onto 24 spares (``tests/spares/release12.txt``):

.. code-block:: text

   sg13g2_nand2_1     spare_73_k08          73    442.9     194     0.29  ...
   sg13g2_nor2_1      spare_24_k10          24    603.3     247     0.37  ...  OVER REACH
   sg13g2_xnor2_1     spare_73_k16          73    245.8     136     0.20  ...
   spare-find: 24 spares from 4 clusters, wire 9600 um in all, longest leg 247 um, 12 spares with a leg over 200 um

The change's registers and loads lie in u_in's corner of the fabric fence
(the table at about 650 to 690 um east, 856 to 875 um north, the flag
register at 693, 954), and the head of the unit gate's inverter chain
near them. Clusters 18, 24, 66 and 73 serve it. Each holds two nor2 and
two and2, and the change needs seven nor2 and five and2, so half of the
spares come from the second ring of clusters, 200 to 247 um from one of
their pins, where an x1 gate adds 0.30 to 0.37 ns. A change of this size
can be made from the spares, but not within one leg's budget everywhere:
its long legs need the clusters' buf_4, and the whole change must be timed
(review row SP6).

Metal-only trial
----------------

``make spare-eco-trial VARIANT=spare`` ran on this layout (the same final
DEF, rebuilt in the main checkout) with two spare inverters of cluster 24,
122.9 um from the flag register, in series ahead of its D. No cell changed, five nets were routed again
with no router or antenna violation and no clock wire moved, the timing
of every scene stayed as it was, and sign-off's frozen check of the base
layers against the start passed:

.. code-block:: text

   spare-eco-trial: 0 cells changed, 5 nets with other wires (5 touched), 0 clock nets moved, router violations 0, antenna violations 0, overflow 0
   PASS  frozen       7 of 7 items passed, 63 s

With ``SPARE_TRIAL_MOVE=1`` the second spare moves by one site before the
route, and the trial fails ("1 cells changed ... the change was not made in
the metal layers alone"). Release 1.3's sign-off target runs the trial on
its own layout.

Figures
-------

=================================  =======================  =======================
figure                             release 1.2 (run 31)     release 1.3 (run 38)
=================================  =======================  =======================
logic cells (synthesis)            31,162 and 12 added      30,955
spare cells                        none                     2,688 (84 clusters)
setup WNS, func slow               +0.727 ns                +0.524 ns
hold WNS, func fast                +0.047 ns                +0.057 ns
clk insertion / skew, slow         2.506 / 0.338 ns         2.350 / 0.428 ns
fab_clk insertion / skew, slow     2.060 / 0.353 ns         2.182 / 0.416 ns
standard cells, full load          6.485 mW                 6.511 mW
idle / one carrier                 13.6% / 25.3%            13.5% / 25.1%
static drop, VDD / VSS             0.036% / 0.034%          0.043% / 0.034%
wire length                        3.447 m                  3.505 m
DRC violations                     0                        0
=================================  =======================  =======================

The clock figures are the flow's clock check on the final layout. Not
checked in this run: lock (no locked copy beside the worktree). The run
record's figures in ``runs/signoff.csv`` were written again by run 39 on
the next layout.
