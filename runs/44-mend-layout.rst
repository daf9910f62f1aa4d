Run 44: release 1.5's layout trials
===================================

Run 44 is ``make gds VARIANT=mend THREADS=8`` in a worktree of commit
4e4438e with release 1.5's RTL patch (``eco/mend/rtl.patch``) and the
flow files of commit 1fbd532 copied in, and the compact build of the main
checkout for the pins. The patched netlist has 30,887 logic cells (9,540
flops, 380 clock gates, 10 ties) against release 1.3's 30,955. The FIFO's
1,040 entry flops and its 10 write pointer flops lose their reset, and
synthesis ties their reset pins to one tiehi net.

Global route
------------

Each trial ran from global placement at the latest, and the ones marked
stage 8 only from release 1.3's tree on the placement before them.

=====================================  ==============  ========  =================================
settings                               from            GR setup  overflow
=====================================  ==============  ========  =================================
release 1.3's                          synthesis       +0.792    1 vertical edge, 12 of 11 tracks
strip of 35% over 15 um east of the    synthesis       +0.821    the same edge, other nets
staging memory
and 100 congestion rounds              stage 8 only    +0.821    the same edge
strip, Metal4 keeping 0.1              stage 8 only    +0.792    none
Metal4 keeping 0.1 alone               synthesis       +0.787    1 horizontal edge, 24 of 23
strip and Metal4 keeping 0.1           synthesis       +0.792    none
=====================================  ==============  ========  =================================

The vertical edge lies below the staging memory's southeast corner, from
(907.2, 540.0) to (914.4, 547.2), and the horizontal one beside it, from
(900.0, 532.8) to (907.2, 540.0). Neither gcell holds a cell. The
congestion report names the nets that use them:

.. code-block:: text

   violation type: Vertical congestion
     srcs: net:_3772_ net:clknet_2_0__f_u_cmb__1473_ net:clknet_2_0__f_u_rd__0255_
           net:clknet_3_0__f_u_col_u_pack__0001_ net:net4730 net:net5381 net:net9055 net:u_rd.u_cg_unit._02_
     comment: capacity:11 usage:12 congestion:1
   violation type: Horizontal congestion
     srcs: net:_2872_ net:clknet_2_0__f__2990_ net:net11233 ... net:u_stg._098_ net:u_stg._118_ ...
     comment: capacity:23 usage:24 congestion:1

The vertical ones are readout's nets from drivers south of the memory
(y 390 to 500 um) to cells at its northeast corner (y 730 to 810 um), and
clock branches of u_cmb, u_rd and u_col from the root gates in the
southwest. The horizontal ones are mostly the memory's own pin nets along
its read registers. Metal2 stood at 106.7% and Metal4 at 100% on the
vertical edge, with the column east of it at 93 to 100% on both layers
for 60 um. The router reported free tracks on both edges ("all have free
tracks"), so only the reserve for detailed routing was short. The strip
alone moved other nets onto the same edge, and more rounds changed
nothing. The last row's settings are release 1.5's (``flow/mend.mk``).

The layout
----------

.. code-block:: text

   router_violations 0
   antenna_violations 0
   signoff slow setup_wns 0.774 ... hold_wns 0.167
   round2 fast setup_wns 3.832 ... hold_wns 0.053
   round2 fast_shift ... hold_wns 0.074
   added 53  resized 1  moved 0  removed 0  rerouted 108

Its clock check, on sign-off's parasitics:

.. code-block:: text

   slow   clk        8823     1.867     2.213     2.324     0.347  pass
   slow   fab_clk    1105     1.511     1.757     1.845     0.246  pass

The final DEF has sha256 9d6ee812..., and the build of the main checkout
at commit 46f6057 gave the same DEF. Sign-off's groups other than the
bench, DRC, LVS, power and those that need the frozen start passed on it
(17 groups, slack, electrical, clocks, crossings, rtl, equiv, routing and
structure among them). On the mended RTL, with release 1.4's patched bench
alone, every run passed from both start states (26 of 26, 543 s in all),
the u_in unit bench passed, the four-state reset run found no unknown
output, and 32 of 32 random-start resets passed.
