Idle power of release 1.3
=========================

Release 1.3 spends 0.916 mW of standard-cell power at idle, 14.1% of full
load, where release 1.1 spends 0.885 mW (13.6%). Almost all of the 0.031 mW
is the root clock tree, the buffers between the clock pins and the
first-level gates and ungated flops. It grew from 49 to 61 buffers and from
0.388 to 0.419 mW. The root tree runs at every operating point, so it adds
the same 0.031 mW to idle, one carrier and full load. The 2,496 spare cells
add 0.0004 mW of leakage, and the flops and other logic of the new netlist
together 0.0005 mW at idle.

Runs
----

Release 1.1's layout build (``build/compact/flow``) was copied from the
build of the main checkout. ``make VARIANT=compact gds THREADS=3`` then ran
no stage, since every stage's input sums matched, and the final DEF is run
28's (sha256 5064f9d7...). ``make power-points VARIANT=compact THREADS=3``
made the three sign-off power runs again in 9.5 minutes. Each passed
sign-off's power check (204, 184 and 181 s for the workload, idle and one
carrier), and the figures are run 28's:

.. code-block:: text

   power: full load                           6.484 mW over 2.000 ms, 100.0% of full load
   power: idle                                0.885 mW over 2.000 ms,  13.6% of full load  pass (limit 15%)
   power: one carrier, five 16QAM codes       1.639 mW over 2.000 ms,  25.3% of full load  pass (limit 40%)

Release 1.3's figures come from run 40's three power runs (each one's
``report.json`` and instance table) and run 40's final netlist, copied into
``build/spare``. Run 40 was made in a clone of commit e9d36ca, whose release
1.3 layout is byte for byte today's (final DEF 48333323...).

``make power-share`` then split each build (``VARIANT=compact`` and
``VARIANT=spare``), and ``make power-share-diff VARIANT=spare
POWER_SHARE_BASE=build/compact/signoff/power/share.tsv`` compared them. In
the tables below the columns marked 1.1 come from the power runs of this
record on run 28's layout, and those marked 1.3 from run 40's power runs.
Figures are standard-cell power at the typical corner over the steady-state
TTI, in mW, with the share of the same release's full load (6.4845 mW and
6.5190 mW). The cell counts are release 1.1's and release 1.3's.

By category
-----------

===============================  =================  ===============  ===============  ================  ================  ===============  ===============
category                         cells              idle, 1.1        idle, 1.3        one carrier, 1.1  one carrier, 1.3  full load, 1.1   full load, 1.3
===============================  =================  ===============  ===============  ================  ================  ===============  ===============
clock tree, root to first gates  49 / 61            0.3880 (5.98%)   0.4187 (6.42%)   0.3880 (5.98%)    0.4187 (6.42%)    0.3880 (5.98%)   0.4187 (6.42%)
first-level clock gates          15 / 15            0.0292 (0.45%)   0.0291 (0.45%)   0.0334 (0.51%)    0.0338 (0.52%)    0.0425 (0.66%)   0.0437 (0.67%)
clock tree below first gates     249 / 246          0.0294 (0.45%)   0.0292 (0.45%)   0.1507 (2.32%)    0.1483 (2.27%)    0.4360 (6.72%)   0.4535 (6.96%)
lower clock gates                365 / 365          0.0092 (0.14%)   0.0093 (0.14%)   0.0453 (0.70%)    0.0455 (0.70%)    0.1536 (2.37%)   0.1539 (2.36%)
clock tree below lower gates     2,317 / 2,315      0.0065 (0.10%)   0.0065 (0.10%)   0.0923 (1.42%)    0.0954 (1.46%)    0.7416 (11.44%)  0.7392 (11.34%)
flops                            9,539 / 9,539      0.2635 (4.06%)   0.2575 (3.95%)   0.5517 (8.51%)    0.5428 (8.33%)    2.8002 (43.18%)  2.7752 (42.57%)
other logic                      31,730 / 31,425    0.1590 (2.45%)   0.1655 (2.54%)   0.3778 (5.83%)    0.3829 (5.87%)    1.9225 (29.65%)  1.9344 (29.67%)
spare cells                      0 / 2,496          0.0000 (0.00%)   0.0004 (0.01%)   0.0000 (0.00%)    0.0004 (0.01%)    0.0000 (0.00%)   0.0004 (0.01%)
fill, diodes and ties            83,852 / 81,613    0.0001 (0.00%)   0.0001 (0.00%)   0.0001 (0.00%)    0.0001 (0.00%)    0.0001 (0.00%)   0.0001 (0.00%)
standard cells                   128,116 / 128,075  0.8849 (13.65%)  0.9163 (14.06%)  1.6393 (25.28%)   1.6679 (25.59%)   6.4845           6.5190
===============================  =================  ===============  ===============  ================  ================  ===============  ===============

Only the root tree moved by more than 0.01 mW at idle. Most of its growth is
internal power (0.2258 to 0.2541 mW), and its switching power rose by 0.0024
mW. The spare cells have their inputs tied and their outputs open, so they
draw leakage alone. The flops lost 0.0060 mW at idle and the other logic
gained 0.0065 mW. These are moves in both directions between units (below),
such as repair buffers in u_seq and the top level's own gates, which net to
0.0005 mW. The resynthesized netlist and its repair buffers therefore add
nothing of weight at idle. The gates and the trees below them moved by
0.0003 mW at idle, where most of the gates are closed.

Full load rose by 0.0345 mW, 0.031 mW of it in the root tree, which lowers
every share of release 1.3 a little. The idle share rose by 0.41 points, and
the root tree's own share by 0.44.

By unit
-------

===============  =================  ===============  ===============  ================  ================  ===============  ===============
unit             cells              idle, 1.1        idle, 1.3        one carrier, 1.1  one carrier, 1.3  full load, 1.1   full load, 1.3
===============  =================  ===============  ===============  ================  ================  ===============  ===============
u_in             6,995 / 7,309      0.2461 (3.79%)   0.2740 (4.20%)   0.2596 (4.00%)    0.2886 (4.43%)    0.8231 (12.69%)  0.8629 (13.24%)
u_sel            15,984 / 15,804    0.0057 (0.09%)   0.0054 (0.08%)   0.0372 (0.57%)    0.0374 (0.57%)    0.7491 (11.55%)  0.7565 (11.60%)
u_cmb            9,853 / 9,398      0.1711 (2.64%)   0.1729 (2.65%)   0.6714 (10.35%)   0.6726 (10.32%)   2.9958 (46.20%)  3.0026 (46.06%)
u_col            3,972 / 4,032      0.0055 (0.09%)   0.0132 (0.20%)   0.0343 (0.53%)    0.0431 (0.66%)    0.4705 (7.26%)   0.4974 (7.63%)
u_rd             1,906 / 1,883      0.0035 (0.05%)   0.0032 (0.05%)   0.1356 (2.09%)    0.1275 (1.96%)    0.2108 (3.25%)   0.1853 (2.84%)
u_seq            233 / 246          0.1220 (1.88%)   0.1298 (1.99%)   0.1220 (1.88%)    0.1298 (1.99%)    0.1220 (1.88%)   0.1298 (1.99%)
memory wrappers  3,965 / 3,853      0.0074 (0.11%)   0.0073 (0.11%)   0.0446 (0.69%)    0.0457 (0.70%)    0.6401 (9.87%)   0.6233 (9.56%)
top level        908 / 992          0.0496 (0.77%)   0.0469 (0.72%)   0.0570 (0.88%)    0.0567 (0.87%)    0.1465 (2.26%)   0.1429 (2.19%)
shared           2,047 / 2,048      0.2740 (4.23%)   0.2633 (4.04%)   0.2775 (4.28%)    0.2661 (4.08%)    0.3266 (5.04%)   0.3179 (4.88%)
spare cells      0 / 2,496          0.0000 (0.00%)   0.0004 (0.01%)   0.0000 (0.00%)    0.0004 (0.01%)    0.0000 (0.00%)   0.0004 (0.01%)
fill and diodes  82,253 / 80,014    0.0000 (0.00%)   0.0000 (0.00%)   0.0000 (0.00%)    0.0000 (0.00%)    0.0000 (0.00%)   0.0000 (0.00%)
standard cells   128,116 / 128,075  0.8849 (13.65%)  0.9163 (14.06%)  1.6393 (25.28%)   1.6679 (25.59%)   6.4845           6.5190
===============  =================  ===============  ===============  ================  ================  ===============  ===============

The flow's own cells (clock buffers, repair buffers, ties) count with the
unit they drive, and those that drive several units count as shared (Layout
flow, section Power shares). The categories of a unit that moved by 0.002 mW
or more at idle:

.. code-block:: text

     idle, categories by unit that moved by 0.002 mW or more
       clock tree, root to first gates | u_in           0.0962   1.48%   0.1240   1.90%   +0.0278   +0.42
       clock tree, root to first gates | u_cmb          0.0067   0.10%   0.0043   0.07%   -0.0024   -0.04
       clock tree, root to first gates | u_col          0.0000   0.00%   0.0093   0.14%   +0.0093   +0.14
       clock tree, root to first gates | top level      0.0056   0.09%   0.0182   0.28%   +0.0126   +0.19
       clock tree, root to first gates | shared         0.2434   3.75%   0.2279   3.50%   -0.0155   -0.26
       flops | u_seq                                    0.0547   0.84%   0.0500   0.77%   -0.0047   -0.08
       other logic | u_cmb                              0.0714   1.10%   0.0765   1.17%   +0.0051   +0.07
       other logic | u_seq                              0.0245   0.38%   0.0384   0.59%   +0.0139   +0.21
       other logic | top level                          0.0275   0.42%   0.0123   0.19%   -0.0153   -0.24
       other logic | shared                             0.0306   0.47%   0.0354   0.54%   +0.0048   +0.07
       standard cells                                   0.8849  13.65%   0.9163  14.06%   +0.0313   +0.41

The unit whose idle power moved is u_in, by 0.028 mW, and all of it is in
the root tree. The branches that feed u_in's root flops alone (its FIFO
pointer synchronizers and reset handshake) grew from 11 buffers to 25, and
from 0.0962 to 0.1240 mW. u_col's unit gate got a root leaf of its own
(0.0093 mW), and the branch to the clk reset synchronizer, at the top level,
grew from 2 buffers to 5. The buffers shared by several units fell from 27
to 22. u_seq gained 0.008 mW at every point, in repair buffers that feed its
cells (+0.0139 mW), less its phase flops, which the layout sized differently
(-0.0047 mW). Every other unit moved by 0.003 mW or less at idle.

Why the root tree grew
----------------------

The root tree has the same 65 sinks in both releases: the 15 first-level
gates, 5 lower gates on the root clocks and the 45 ungated flops. They do
not stand in the same places. In release 1.1 u_in's FIFO pointer
synchronizers lay at x 270 to 390 um and its reset handshake at x 157 to 225
um, both at y 915 to 945 um. In release 1.3 both lie at x 10 to 120 um and y
915 to 990 um, along the west edge, and the clk reset synchronizer moved
from about (380, 756) to (178, 395) um. The clk pin is at x 56 um on the
south edge. The fab_clk pin is at x 827 um on the north edge, so fab_clk's
root now reaches from x 10 to 899 um where it reached from 175 to 887 um. A
one-off reading of both final DEFs, netlists and idle instance tables, not
committed, gave:

============================================  ==================  ==================
root tree                                     release 1.1         release 1.3
============================================  ==================  ==================
clk buffers (buf_2, 4, 8, 16)                 31 (16, 10, 3, 2)   38 (25, 7, 3, 3)
fab_clk buffers (buf_2, 4, 8, 16)             18 (3, 6, 5, 4)     23 (3, 10, 8, 2)
clk root wire, from the pin                   3,330 um            2,917 um
fab_clk root wire, from the pin               3,516 um            4,021 um
clk root power, idle                          0.2273 mW           0.2482 mW
fab_clk root power, idle                      0.1607 mW           0.1706 mW
buffers to the farthest flop, clk / fab_clk   16 / 12             15 / 12
============================================  ==================  ==================

The fab_clk root has 505 um more wire and 5 more buffers. The clk root has
413 um less wire but 7 more buffers, 9 more of them sg13g2_buf_2, so it has
more branches, and its farthest flops lie one buffer closer to the pin.
Release 1.3 differs from release 1.1 in its netlist (release 1.2's patched
RTL, synthesized afresh), its 78 spare clusters, its placement repair margin
and wire limit, and the density of the rows beside the fabric fence. Each of
them moves placement, and none was laid out alone, so which one moved u_in's
root flops is not measured.

Not checked
-----------

- Which of release 1.3's changes moved the root flops. A release 1.3
  layout without spare clusters, or with release 1.1's placement settings,
  would tell.
- The wire lengths, per-clock figures and positions above come from a
  one-off script and are not repeated by any target.
- The unit split does not divide the cells that drive several units
  (0.263 mW at idle in release 1.3, most of it root tree), so each unit's
  figure leaves out its part of them.
- The changes that show at full load alone (the tree below the first
  gates, +0.0175 mW, and the flops, -0.025 mW) were not looked into.
- Glitch power, which sign-off's power check leaves out, and every corner
  but the typical one.
- Release 1.4 (``VARIANT=pad``): ``make -n power-share VARIANT=pad`` gives
  its build's paths, but no release 1.4 build exists yet.
