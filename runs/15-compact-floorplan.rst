Runs 15 to 17: the compact floorplan
====================================

The compact derivative lays the release netlist out in a die of 2,470.40 x
1,544.00 um (specification, Compact outline). Its first floorplan stood the
staging memory turned at the band's west end, as in release 1.0. The
review of the plan (review rows K1 to K5) showed before any run that the
memory would cover both strips' pin edges and close the southwest column,
so the first layout run already has it upright (R0) over u_tti0, pins
south, with a 120 um channel between the two read-register strips.

Run 15: congestion on the west edge
-----------------------------------

Commit 8ef25dd placed the staging memory flush with u_tti0 (x = 66.24 um).
Placement and the tree were clean, but global route stopped on 15
congested gcells, all vertical, at x = 0 to 50 um and y = 561 to 684 um:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:_2633_ ... net:clknet_0_u_cmb__1476_ net:clknet_0_u_cmb_u_sum__0001_
                 net:clknet_2_0_0_u_col_u_p2__0006_ ... net:u_col.u_p2._0293_
           bbox = (14.4000, 576.0000) - (21.6000, 583.2000) on Layer -

That is the 46 um of rows between the core's west edge and the staging
memory's halo. It was the column's only way north besides the staging
channel: the gated clocks and enables of the combiner's carrier gates,
which sit in the column, two scan inputs, and collection's logic that the
placer had put there.

Run 16: the staging memory 60 um east
-------------------------------------

Commit d8b7ac7 moves the staging memory 60 um east (STAGING_OFFSET, x =
126.24 um), which widens that way to 106 um. Global route had no congested
gcell, and the layout routed with no violation and no antenna violation.
The ECO stage, timing it with sign-off's parasitics, found nothing to
repair.

Run 17: a channel outside the fabric fence
------------------------------------------

The fence edge check (``make edge-usage VARIANT=compact``, run record of
the fence edges) found Metal2 and Metal3 at full usage on every measured
side of the fabric fence in run 16. A strip at 40% placement density 15 um
wide outside the sides changed nothing (Metal2 on the south side from 58
gcells at 100% to 61), because the repairs and the detailed placement after
global placement fill it again. A placement blockage 12 um wide outside the
south and east sides and at the slot's foot (FENCE_CHANNEL) keeps cells out
for good. It clears the north and slot sides on Metal2 and cuts Metal3 on
the south side from 45 gcells at 100% to 14. Metal2 on the south side
stays at 100% on 51 gcells, 15 of them inside the empty channel, so the
wires that cross the side fill Metal2 there while Metal4 stays at 66.7%.
The check still fails on Metal2 and Metal3 (south and east sides), and the
miss is listed as open.

Figures
-------

Setup at the slow corner and hold at the fast corner, both in mode func.
Placement figures use ideal clocks, global route the router's estimate,
and the finished layout the ECO stage's timing on sign-off's parasitics.

==================================  ===========  ============  ============
Figure                              run 15       run 16        run 17
==================================  ===========  ============  ============
setup, placement (ns)               +1.006       +0.936        +1.001
clk insertion / skew, slow (ns)     2.439 /      2.352 /       2.409 /
                                    0.343        0.330         0.283
setup / hold, global route (ns)     +0.858 /     +0.835 /      +0.840 /
                                    +0.100       +0.100        +0.100
congested gcells, global route      15           0             0
router and antenna violations       not routed   0, 0          not routed
setup / hold, sign-off parasitics   not routed   +0.743 /      not routed
(ns)                                             +0.048
fence sides at 100% (Metal2,        not run      4, 4 sides    2, 3 sides
Metal3)
==================================  ===========  ============  ============

Each run is ``make gds VARIANT=compact THREADS=8`` (or ``make
global-route``) of the named commit; run 17 is the commit that adds
FENCE_CHANNEL. Each took under three minutes to global route.
