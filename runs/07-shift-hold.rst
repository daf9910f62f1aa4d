Run 07: hold in shift mode and the chip's feed points
=====================================================

The second whole sign-off run (run 06) failed only hold in shift mode, on
paths from ``fab_clk`` flops into the first stages of the ``clk``
synchronizers. Shift mode takes both clock pins as the tester's one clock,
the two trees differ by about 0.8 ns, and the flow repaired hold in mission
mode only.

The layout stages after the clock tree now add shift mode beside mission
mode, with its own scenes at the slow and fast corners, so that hold repair
covers both. Mission mode is named (``set_mode func``) before its SDC is
read, because the first mode that is added by name otherwise replaces the
unnamed one and drops its constraints. A first try without that line timed
only shift mode after the tree, which the stage summary showed at once
(+25.3 ns of setup slack at the slow corner).

The RTL is that of commit 75e0fe4. Figures come from the stage summaries and
from ``signoff run --only slack,electrical,ir``:

==========================================  =============  ===============
Figure                                      run 04         run 07
==========================================  =============  ===============
setup slack, slow, func                     +0.824 ns      +0.822 ns
hold slack, fast, func                      +0.050 ns      +0.054 ns
hold slack, shift, sign-off                 -0.234 ns      passes
shift hold endpoints missing                44 to 57       0
static IR drop, VDD / VSS                   0.03% / 0.03%  0.036% / 0.037%
==========================================  =============  ===============

The IR-drop figure of run 04 fed every TopMetal1 strap along its whole
length. This run feeds VDD and VSS only where the chip's TopMetal2 straps,
which the integration notes assume 200 um apart for each net, cross the
block's straps: 810 and 728 points, written to ``signoff/hstx.feeds.toml``
by ``flow/feed_points.py`` from the power grid. The drop stays small because
the block draws only about 7 mW. ``make feed-points-check`` fails when the
committed points no longer match the grid, which was seen by moving one
point by 1 um.

The sign-off slack check then failed only on the pending row for shift hold,
since nothing failed under it any more, and the row was removed.
