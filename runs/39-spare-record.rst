Run 39: release 1.3's record run
================================

Run 38's layout failed the fence edge check with a spare cluster in the
fabric fence's corner. With clusters kept 40 um from the fence's south and
east sides, the next layout still reached 100% on single gcells of the
fence's sides (Metal4 on the south side at x 676.8 um, Metal5 on the north
side at x 784.8 um), with no cluster near either. Two placement trials of
the same tree then held the rows along the sides closer:

=============================================  ===========  =========  =======  ===============  ===============
trial                                          worst side   setup ns   hold ns  clk ins / skew   fab_clk
=============================================  ===========  =========  =======  ===============  ===============
40 um inside the sides also at 45%             94.1%        +0.790     +0.060   2.495 / 0.530    2.184 / 0.496
rows beyond the sides at 40% (45% before)      94.1%        +0.758     +0.068   2.439 / 0.461    2.154 / 0.429
=============================================  ===========  =========  =======  ===============  ===============

Both keep every side under full usage. The second keeps more of the clock
limits in hand and is the release's (``FENCE_EDGE_DENSITY = 0.40``).

Run 39 is ``make signoff VARIANT=spare SIGNOFF_ARGS="--record --only
bench,power,slack,exceptions,constrained,sdc,size,placement,routing,parasitics,corners,goals,frozen"
THREADS=8`` in a worktree of commit f4cce55. The sign-off groups it ran
are those whose figures the record keeps, with frozen and goals. Its
layout (final DEF sha256 48333323...) gave the committed views and the
record:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 82 s
   PASS  slack        42 of 42 items passed, 101 s
   PASS  power        4 of 4 items passed, 213 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL hstx-spare (not signed off): 13 passed; not applicable: record

Every own check passed:

.. code-block:: text

   scan-shift: 156 spare flops in the netlist, held in reset and in no chain
   scan-shift: PASS
   RESETX PASS
   utilization: spares 2340 cells, 29720 um2; the layout's own cells without them 73.92 %
   gating: 156 spare flops left out, clocked by nothing; counted as ungated the share would be 97.93 %
   reset-seeds: 32 of 32 runs passed
   handoff-check: 27 passed, 0 failed
   edge-usage: every side under 100% on every layer
   input-antennas: 81 inputs, worst 62.4 of 200 (fab_data[14]), 78 with a diode at the pin
   spares 1950, free 1950, used 0; gates and flops 1716, 5.54% of the 30955 synthesized logic cells
   reach 177.7 um at u_rd.g_copy[1].u_copy.mod64_q[11]$_DFF_PP0_ (limit 200 um)
   spare-check: PASS
   spare-check-trial: PASS, 7 of 7 faults caught
   spare-eco-trial: 0 cells changed, 5 nets with other wires (5 touched), 0 clock nets moved, router violations 0, antenna violations 0, overflow 0
   PASS  frozen       7 of 7 items passed, 64 s

The spare count of the utilization leaves out the 156 unconnected diodes.
The views' power check counted the diodes' 156 inputs as pins on no net.
The metal-only trial took spare_18_k02 and spare_18_k03, 151.2 um from the
flag register, and left every scene's slack as it was.

Spares for release 1.2's change
-------------------------------

``make spare-find`` on this layout (``tests/spares/release12.txt``):

.. code-block:: text

   sg13g2_nand2_1     spare_18_k08          18    407.9     155     0.23  ...
   sg13g2_nor2_1      spare_63_k09          63    502.7     345     0.52  ...  OVER REACH
   spare-find: 24 spares from 5 clusters, wire 10319 um in all, longest leg 345 um, 14 spares with a leg over 200 um

Cluster 18 stands about 150 um from the flag register and serves ten of
the 24. The rest come from clusters 24, 50, 63 and 67, with legs of 201
to 345 um, where an x1 gate adds 0.30 to 0.52 ns. A change of release
1.2's size can be built from the spares, but only with its long legs
buffered by the clusters' buf_4 and the whole change timed, since one
cluster holds two nor2 and two and2 and the change needs seven and five.

Figures
-------

=================================  =======================  =======================  =======================
figure                             release 1.1 (run 28)     release 1.2 (run 31)     release 1.3 (run 39)
=================================  =======================  =======================  =======================
logic cells (synthesis)            31,162                   31,162 and 12 added      30,955
spare cells                        none                     none                     2,496 (78 clusters)
utilization, synthesized area      66.64%                   66.63%                   66.63%, 67.45% with spares
setup WNS, func slow               +0.727 ns                +0.727 ns                +0.759 ns
hold WNS, func / shift fast        +0.047 / +0.058 ns       +0.047 / +0.058 ns       +0.068 / +0.068 ns
clk insertion / skew, slow         2.506 / 0.338 ns         2.506 / 0.338 ns         2.439 / 0.461 ns
fab_clk insertion / skew, slow     2.060 / 0.353 ns         2.060 / 0.353 ns         2.154 / 0.429 ns
standard cells, full load          6.484 mW                 6.485 mW                 6.519 mW
idle / one carrier                 13.6% / 25.3%            13.6% / 25.3%            14.1% / 25.6%
wire length                        3.447 m                  3.447 m                  3.468 m
=================================  =======================  =======================  =======================

Not checked in this run: lock (no locked copy beside the worktree), and
the groups left out by ``--only`` (design, coverage, mutants, gatesim,
equiv, rtl, structure, crossings, macros, grid, antenna, ir, drc, lvs,
clocks, electrical, rebuilt, faults). The release run, run 40, runs every
group on the same layout.
