Run 13: the next-descriptor table outside the fabric fence
===========================================================

The fabric fence's south edge came within a track of overflow in global
route after runs 08, 10, 11 and 12, each time after a change elsewhere, and
each time lower placement density beside the edge cured it. The routed
layout of run 12 shows why. Of the vertical wires that cross the edge, 771
came from the registers of u_in's next-descriptor table
(``u_in.u_table.g_user[*].user_q``) and ran to selection, and most of the
rest from its gain and code registers to the combiner. The table is
written once a TTI from the parser's 61-bit head word, but its 1,748
output bits are read in parallel (976 bits of user descriptors, 720 of
gains, 52 of scrambling codes). The fence held them at the edge, so every
one of those bits crossed it, and the crossing sat above selection between
x = 650 and 1,000 um.

The table now stays out of the fence (``FABRIC_FREE = u_in.u_table``) and
is placed beside its readers. Only the write word, the load enables and the
table's clock cross the edge, and 125 wires between u_in and selection
cross it in all. The fence is 2.8 times the rest of the unit, 0.225 mm2 in
place of 0.473 mm2, and its band part ends at x = 607 um in place of 2,130.
The 25 um strip at 35% density below the edge is removed.

Edge usage
----------

``make edge-usage`` routes the saved global-route database again in the
viewer with the flow's layer adjustments and reads the routing heat map of
each layer. It gives the worst usage, in percent of a gcell's capacity, over
the gcell rows within 7.5 um of the south edge of the fence's band box
(x = 342.80 to 607.21 um in run 13), and the same over the span of run 12's
hot spot (x = 770 to 864 um) whether or not the fence still reaches it.

========  =================  =================  ===================  ===================
Layer     edge, run 12       edge, run 13       x = 770-864, run 12  x = 770-864, run 13
========  =================  =================  ===================  ===================
Metal2    100%, 423 gcells   100%, 33 gcells    100%                 100%
Metal3    100%, 35 gcells    100%, 11 gcells    94.1%                100%
Metal4    100%, 21 gcells    93.3%, none        100%                 66.7%
Metal5    100%, 3 gcells     58.8%, none        64.7%                58.8%
========  =================  =================  ===================  ===================

Metal2 and Metal4 carry the vertical wires across the edge. Metal4, where
the old hot spot ran out of tracks, now has one track in fifteen to spare
at its worst gcell along the edge and a third of its capacity at the old
hot spot. Metal2 and Metal3 reach 100% of capacity along the edge on the
run 13 layout, which is also the release layout. Metal2 does so on 33
gcells, the first at x = 338.4 um, and Metal3 on 11, the first at
x = 388.8 um. This is full usage, not overflow, since no gcell went above
100% and global route counted no congested gcell. Metal2 stands at
capacity along much of the band in both runs, since the cells' pins and
rails take most of it. A first layout with the table outside and the strip
kept gave the same Metal4 figure (93.3%), so the strip no longer buys
anything.

Figures
-------

Layout of commit 6f01647 (``make gds THREADS=8``, 1.5 minutes from
synthesis), and the sign-off command run on it alone in a clean clone
(``signoff run signoff/hstx.toml -j 6``, 44 minutes):

==========================================  =============  =============
Figure                                      run 12         run 13
==========================================  =============  =============
setup slack, func, slow (sign-off)          +0.935 ns      +0.861 ns
hold slack, func, fast (sign-off)           +0.090 ns      +0.101 ns
hold slack, shift, fast (sign-off)          +0.098 ns      +0.101 ns
clk insertion / skew, slow (own check)      2.286 / 0.334  2.282 / 0.356
fab_clk insertion / skew, slow              1.898 / 0.199  1.928 / 0.226
wire length (sign-off)                      3.729 m        3.434 m
static IR drop, worst rail (sign-off)       0.026%         0.040%
congested gcells at global route            0              0
==========================================  =============  =============

.. code-block:: text

   PASS  slack        42 of 42 items passed, 522 s
   PASS  lvs          12 of 12 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 2630 s
   FAIL  record       21 of 23 items passed, 0 s
   SIGNOFF FAIL hstx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every check but the record passed. The record failed on two figures that
the change was meant to move, against run 12's ``runs/signoff.csv``: the
wire length (3.434e6 um against 3.729e6) and the count of excepted
endpoints (178 against 180). The lock was not compared, because the clone
stood outside the project's folder. The project's own checks beyond the clock check
and the floorplan check were not run on this layout. The release run makes
them on the same layout with a fresh record.
