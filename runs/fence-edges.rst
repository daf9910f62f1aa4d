Fence edge check on every side
==============================

Every figure in this record is the viewer's global route of the saved DEF,
which was the check's source up to run 21. Since run 22 the check judges
the flow's own global route and prints the viewer's beside it (run record
of run 22).

Release 1.0 recorded the fabric fence's edge by its Metal4 figure alone,
although the same report gave Metal2 and Metal3 at 100% of capacity along
the south edge. The report also looked at one line only, the south edge of
the fence's band box, while the fence is the union of two boxes in both
outlines. ``make edge-usage`` now takes the outline of that union and
measures every side that has rows outside it, on each layer from Metal2 to
Metal5 (Fence edge usage in the flow notes). ``EDGE_LIMIT`` turns the
report into a check. The release build sets none, and the compact build
sets 100%.

Release layout
--------------

The new target ran in the default build on the global-route DEF of
run 14, the release run (commit 71b65cd, ``make edge-usage THREADS=4``,
11 s). Its first table gives run 14's figures again, digit for digit, and
the target exits 0 as before:

.. code-block:: text

   layer     edge worst        at x (um)  gcells at 100%  hot span worst
   Metal2        100.0%            338.4              33          100.0%
   Metal3        100.0%            388.8              11          100.0%
   Metal4         93.3%            403.2               0           66.7%
   Metal5         58.8%            604.8               0           58.8%

The fence's outline has six sides. The west side and the corner box's
north side lie on the core's edge and have no cells beyond them. The other
four gave these worst usages, with the count of gcells at 100% where there
are any (commit 71b65cd):

=====  ============  ========================  ========  ========  ======  ======
Side   Line (um)     Cells beyond (um)         Metal2    Metal3    Metal4  Metal5
=====  ============  ========================  ========  ========  ======  ======
south  y = 1,174.92  x = 10.08 to 607.21       100%, 52  100%, 18  93.3%   58.8%
east   x = 342.80    y = 1,339.70 to 1,368.36  100%, 1   100%, 5   73.3%   41.2%
east   x = 607.21    y = 1,174.92 to 1,339.70  100%, 10  100%, 25  73.3%   88.2%
north  y = 1,339.70  x = 342.80 to 607.21      93.3%     100%, 2   73.3%   41.2%
=====  ============  ========================  ========  ========  ======  ======

The south side runs under the corner box as well as the band box, so it
counts more full gcells than the band box's edge alone. The east side at
x = 342.80 um is the corner box's, where rows reach 29 um north of the band
beside the read registers of the first north memory. With the
compact build's limit of 100% the release layout would fail on seven pairs
of side and layer (``make edge-usage EDGE_LIMIT=100``), every one on Metal2
or Metal3.

Compact layout
--------------

The compact layout of commit d8b7ac7 (built at 71b65cd, which changes
nothing but the edge check, with ``make global-route VARIANT=compact THREADS=4``,
79 s) reached global route with no congested gcell. ``make edge-usage
VARIANT=compact`` then took 14 s and failed:

=====  ============  ========================  ========  ========  ======  ======
Side   Line (um)     Cells beyond (um)         Metal2    Metal3    Metal4  Metal5
=====  ============  ========================  ========  ========  ======  ======
south  y = 911.42    x = 10.08 to 860.72       100%, 58  100%, 45  73.3%   70.6%
east   x = 860.72    y = 911.42 to 1,179.36    100%, 14  100%, 33  93.3%   94.1%
north  y = 1,150.70  x = 10.08 to 804.56       100%, 2   100%, 3   60.0%   52.9%
west   x = 804.56    y = 1,150.70 to 1,179.36  100%, 3   100%, 2   86.7%   58.8%
=====  ============  ========================  ========  ========  ======  ======

.. code-block:: text

   edge-usage: Metal2 at 100.0% on the south side at y 911.42 um, 58 gcells at 100% or more, at or above the limit of 100%
   edge-usage: Metal3 at 100.0% on the south side at y 911.42 um, 45 gcells at 100% or more, at or above the limit of 100%
   edge-usage: Metal2 at 100.0% on the east side at x 860.72 um, 14 gcells at 100% or more, at or above the limit of 100%
   edge-usage: Metal3 at 100.0% on the east side at x 860.72 um, 33 gcells at 100% or more, at or above the limit of 100%
   edge-usage: Metal2 at 100.0% on the north side at y 1150.70 um, 2 gcells at 100% or more, at or above the limit of 100%
   edge-usage: Metal3 at 100.0% on the north side at y 1150.70 um, 3 gcells at 100% or more, at or above the limit of 100%
   edge-usage: Metal2 at 100.0% on the west side at x 804.56 um, 3 gcells at 100% or more, at or above the limit of 100%
   edge-usage: Metal3 at 100.0% on the west side at x 804.56 um, 2 gcells at 100% or more, at or above the limit of 100%
   make: *** [Makefile:136: edge-usage] Error 1

The band box's west side lies on the core's edge and the slot box's north
side on the core's top, so neither was measured. The slot box's sides have
rows beyond them only over the 28.7 um between the band and the north
memories' halos. Every measured side has Metal2 and Metal3 at capacity, as
in the release layout. Metal4 and Metal5 stay under it, the closest on the
east side (93.3% and 94.1%). No gcell of either layout went above 100% on
any layer.

The compact floorplan of commit f3791b4 (run 15), whose global route
overflowed at 15 gcells on the west edge near y = 575 um, gave the same
picture along the fence: Metal2 or Metal3 at 100% on every measured side,
Metal4 at 93.3% and Metal5 at 83.3% at worst.

A check that cannot run
-----------------------

The heat maps give gcell corners to four significant digits, so the script
takes each corner back to the router's grid and requires the gcells to
fill it. With one line (the gcell at x = 1,195.2, y = 1,137.6 um) removed
from a copy of the release layout's Metal3 heat map, the script stopped
before any table and exited 1:

.. code-block:: text

   edge-usage: build/scratch/edge/Metal3.csv: 91679 gcells where the grid has 91680

The earlier script read the same copy without complaint, printed run 14's
table and exited 0. A missing heat map, a line of the wrong form and a
geometry file without fence boxes also stopped the new one in scratch
runs.

Not checked
-----------

- The heat maps come from OpenROAD's global route of the saved DEF in the
  viewer, not from the flow's own global route stage. On the f3791b4
  layout the viewer gave Metal2 and Metal4 93.3% at the gcell at x = 14.4,
  y = 576 um, where the flow's router counted 19 vertical wires on 16
  tracks, so the two routers' usage differs gcell by gcell.
- The compact layout was not routed in detail, so whether its full Metal2
  and Metal3 gcells along the fence route cleanly is open.
