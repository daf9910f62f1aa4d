Run 03: the whole fabric unit in its fence
==========================================

Run 01 overflowed at 745 gcells round the staging memory's northeast corner.
The density map showed the cause: the fabric fence held only the cells whose
names carry ``u_in``, and synthesis had named just the registers so. Of
32,001 standard cells, 22,112 had a bare number for a name. The fabric
unit's logic cells were free to leave the fence, and global placement piled
them against the fence's south edge, beside the registers they serve and on
the way to the selection unit. That pocket lies where the staging memory
ends. The memory blocks Metal1 to Metal4 over its whole area, so every wire
between the fabric corner and the band below it passes that corner.

The fix gives every cell its unit's path. Synthesis now keeps each module
only for the names, still optimises logic over the borders, and writes the
flat netlist with the module path in every cell's name (``tools/README.rst``
gives the commands). The fences then hold whole units, and the fabric fence
is sized from all of the unit's 168,772 um2 of cells. The floorplan now
stops if more than a tenth of the cells carry no module path. On the netlist
of run 01 it stops as it should:

.. code-block:: text

   cells without a module path: 22112 of 32001
   22112 of 32001 cells carry no module path, so the fences cannot hold whole units

On the new netlist 939 of 32,841 cells carry none, the glue logic of the top
level. No macro, channel, pin or blockage changed, because the global
route shows nothing left to mend there.

.. image:: 03-density-fabric.png
   :width: 640

Same RTL (commit d3417c5), same layout scripts:

==========================================  ============  ============
Figure                                      Run 01        Run 03
==========================================  ============  ============
cells after synthesis                       32,009        32,849
buffers after synthesis                     1,477         2,317
fabric unit's cells in the fence (um2)      147,835       168,772
fabric fence area (um2)                     413,939       472,561
fabric fence densest bin / mean             0.61 / 0.47   0.59 / 0.45
cells in the pocket at the staging corner   1,086         106
cell area over that pocket                  80%           5%
congested gcells                            745           0
global route overflow (total)               1,276         0
fill of the tightest gcells                 414%          87%
global route wirelength                     6.01 m        4.24 m
worst setup slack                           +1.016 ns     +1.002 ns
worst hold slack (before the tree)          -0.417 ns     -0.480 ns
hold TNS (before the tree)                  -22.6 ns      -25.8 ns
cell area after placement                   2,680,657     2,665,797
==========================================  ============  ============

.. code-block:: text

   Layer   Resource  Demand  Usage   Max H / Max V / Total
   Metal2    730712   91119  12.47%      0 /  0 /  0
   Metal3    934851   97900  10.47%      0 /  0 /  0
   Metal4    728636  135152  18.55%      0 /  0 /  0
   Metal5   1249185  125478  10.04%      0 /  0 /  0
   Total wirelength: 4240984 um

.. image:: 03-congestion.png
   :width: 640

The kept module borders cost 840 buffers, 0.25% of the synthesized area.
The worst paths are still the TTI memory reads. The north strip's read
registers moved a little further from their pins (``u_tti3`` at most 76 um,
mean 34 um, against 45 and 27 um before), which cost up to 17 ps of slack, because
the fabric fence now runs under that strip as far as x = 2050 um. The
netlist of this run was proven equal to the RTL (run 02, 11 s).

The same run also showed that ``place.tcl`` counted the congestion report
of an earlier run when a new route wrote none. It now deletes the report
before the route, and the route prints its layer table, so that a count of
zero rests on the route's own figures.

What failed or went unchecked
-----------------------------

- Congestion was judged on the global route estimate only. The router has
  not run on this placement.
- Hold still waits for the clock tree, and it grew a little (-0.480 ns).
- Repair buffers that ``place.tcl`` adds get numbered names and may stand
  outside the fence. They are counted in the density check only where they
  fall inside it.
