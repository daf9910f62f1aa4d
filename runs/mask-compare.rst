Mask comparison on release 1.3
==============================

Release 1.4 changes release 1.3's routed layout in the metal layers alone,
so we need to know which masks a change touches. ``flow/gds_layers.py``
compares two GDS files of ``hstx`` layer by layer, with a hierarchical XOR of
each layer's merged shapes, and compares the top cell's instances by name.
We ran it on release 1.3's final GDS three ways: against a copy of itself,
against the GDS of the metal-only trial, and against a copy with one logic
cell moved by a site. Every run used two threads and the default allowed
list (Metal2 to Metal5, Via1 to Via4).

The build folder held a copy of release 1.3's spare build. Its stage sums
matched this checkout, so make redid no layout stage.

Commands
--------

.. code-block:: sh

   make VARIANT=spare spare-eco-trial THREADS=2
   make -f Makefile -f flow/mask_rules.mk VARIANT=spare THREADS=2 mask-stream
   make -f Makefile -f flow/mask_rules.mk VARIANT=spare THREADS=2 mask-compare \
     MASK_AFTER=build/masks/release13.gds MASK_REPORT=build/spare/masks/self.rpt
   make -f Makefile -f flow/mask_rules.mk VARIANT=spare THREADS=2 mask-compare \
     MASK_AFTER=build/spare/masks/metal-trial.gds MASK_REPORT=build/spare/masks/metal-trial.rpt
   make -f Makefile -f flow/mask_rules.mk VARIANT=spare THREADS=2 mask-compare-trial

``MASK_BEFORE`` kept its default, release 1.3's
``build/spare/flow/final/hstx.gds``. ``build/masks/release13.gds`` is a
byte copy of it. ``mask-stream`` wrote the trial's GDS from
``build/spare/flow/spare-trial/hstx.def`` with ``flow/stream_gds.py`` and the
settings of the flow's own GDS step.

Results
-------

=======================================  ========  ===================  ==========
Comparison with release 1.3              Verdict   Layers that differ   Run time
=======================================  ========  ===================  ==========
copy of itself                           PASS      none                 141 s
metal-only trial                         PASS      8, all allowed       191 s
one logic cell moved by a site           FAIL      6, none allowed      146 s
=======================================  ========  ===================  ==========

Run times are the script's own, on the block's real GDS (69 MB, with
128,083 named instances and 499,018 vias in the top cell). The metal-only
trial took 92 s with sign-off's frozen check, and its GDS took 6 s to
write.

Metal-only trial
----------------

The trial joins two spare inverters ahead of ``u_in.flags_q[0]`` and routes
five nets again. Its GDS differs from release 1.3's on these layers:

===============  =======  ==============  ===========
Layer            GDS      XOR polygons    Area (um2)
===============  =======  ==============  ===========
Metal2.drawing   10/0     85              4.8696
Via1.drawing     19/0     8               0.1957
Via2.drawing     29/0     22              0.7942
Metal3.drawing   30/0     50              27.0524
Via3.drawing     49/0     6               0.2166
Metal4.drawing   50/0     14              47.7098
Via4.drawing     66/0     2               0.0722
Metal5.drawing   67/0     3               6.5860
===============  =======  ==============  ===========

Every difference lies within x 600.3 to 669.3 um and y 821.7 to 943.5 um. No
label, no cell and no base layer differs. Metal1 does not differ either,
so the Metal1 of every new Via1 lies on Metal1 that was there before. Only
the router's vias moved in the top cell:

.. code-block:: text

   wiring unnamed VIA_Via1_XY: 2 removed, 1 added
   wiring unnamed VIA_Via1_YY: 0 removed, 3 added
   wiring unnamed VIA_Via2_YX: 10 removed, 12 added
   wiring unnamed VIA_Via3_XY: 0 removed, 6 added
   wiring unnamed VIA_Via4_YX: 0 removed, 2 added

Sign-off's frozen check of the same trial passed (7 of 7 items), which
agrees that the base layers are unchanged.

Failure trial
-------------

``flow/gds_move_cell.py`` moved the first logic cell by name, ``_4000_``
(``sg13g2_nand2_2``), one CoreSite (0.48 um) east. The comparison exited
with 1 and named the cell, so the trial passed:

.. code-block:: text

   gds-layers: FAIL Activ.drawing 1/0 differs (4 polygons, 1.7346 um2, 0 labels)
   gds-layers: FAIL GatPoly.drawing 5/0 differs (16 polygons, 1.7543 um2, 0 labels)
   gds-layers: FAIL Cont.drawing 6/0 differs (46 polygons, 0.7153 um2, 0 labels)
   gds-layers: FAIL Metal1.drawing 8/0 differs (29 polygons, 3.4036 um2, 0 labels)
   gds-layers: FAIL Metal1.pin 8/2 differs (10 polygons, 0.5264 um2, 0 labels)
   gds-layers: FAIL pSD.drawing 14/0 differs (1 polygons, 0.6256 um2, 0 labels)
   gds-layers: FAIL moved _4000_ (sg13g2_nand2_2) from r0 *1 59.52,880.74 to r0 *1 60,880.74
   gds-layers: verdict FAIL (7 not allowed)
   mask-compare-trial: PASS, the comparison failed on the moved cell

The conditions under which the script cannot run were tried once each on
small layouts written for the purpose outside the project, and each ended
with exit status 2: a missing GDS, a file that is not GDS, a missing top
cell, a second top cell, different database units, a layer that the layer
properties do not name, a missing or unreadable layer properties file, one
whose entry has no purpose, and an allowed name that the kit does not know. The same
layouts showed a shifted Metal2 wire and an added Via2 pass, and a changed
label, an added Via1 over new Metal1, a changed cell master, a removed cell, a
moved unnamed cell and a second cell on top of the first fail. These layouts
are not in the repository.

Not checked
-----------

- Labels are compared cell by cell, not flattened, so a label that moves
  with its cell is reported through the cell's instance only.
- A cell counts as wiring when all its shapes lie on the kit's Metal, Via,
  TopMetal and TopVia layers. Such a cell that moves is reported by count and
  judged by its layers, not failed by name.
- The names come from the instance property that the flow's GDS step writes.
  A GDS from another writer without it is compared by master and placement,
  and a moved cell is then reported as removed and added.
- The failure trial moves one cell. Other faults were tried only on the small
  layouts above.
