Spare flop trial: a change that needs state, in metal alone
============================================================

Until this trial no change had taken one of release 1.3's 156 spare flops
into use. ``make spare-flop-trial VARIANT=spare THREADS=3`` does so on
release 1.3's final layout (final DEF sha256 48333323..., run 40's) and
writes only to ``build/spare/flop-trial``. The flop becomes a sticky copy
of a register of its cluster's unit (D = Q | R, through the cluster's
or2). Nothing reads its Q, so the block's function is unchanged, but the
flop needs a clock, a reset and a data path as a real fix would. Its scan
enable and scan data stay on their hold ties, so it stays out of the
chains and takes D in both modes. The whole target took 88 s of wall time
(the change, route and timing about 20 s, sign-off's frozen check 62 s).

The change
----------

Cluster 1 belongs to u_sel. Its first spare flop, ``spare_01_k00``, and
its or2, ``spare_01_k13``, took these nets, each the nearest one that was
below Liberty's fanout limit of 8:

========  ======================================================  ========  =============
Pin       Net                                                     Distance  Loads before,
                                                                            after
========  ======================================================  ========  =============
CLK       ``clknet_leaf_0_u_sel_u_table__0011_``, a leaf of       33.5 um   7, 8
          clk below ``u_sel.u_table.u_cg_seq.u_cell``
RESET_B   ``net6836``, the reset of ``u_sel.u_setup.npar[1]``     20.8 um   7, 8
or2 B     Q of ``u_sel.u_setup.npar[2]``                          16.3 um   5, 6
or2 A, X  two new nets, Q to A and X to D                         in the    1, 1
                                                                  cluster
========  ======================================================  ========  =============

The clock distance runs from the flop's clock pin to the nearest pin of the
leaf, the others to the centre of the flop whose net was taken. The nearest
gated leaf of u_sel (``clknet_leaf_19_u_sel_u_setup__0001_``, 13.0 um) and
the reset of the nearest u_sel flop on clk (``net12505``, 16.3 um) already
had 8 loads and were passed over. The flop's clock, reset and data pins
and the or2's inputs left their hold ties, whose other loads stay held.

.. code-block:: text

   spare-flop-trial: leaf taken: clknet_leaf_0_u_sel_u_table__0011_ of clock clk below u_sel.u_table.u_cg_seq.u_cell, 33.5 um, fanout 7 before and 8 after (limit 8)
   spare-flop-trial: 0 cells changed, 10 nets with other wires (9 touched), clock nets moved: 1 (0 besides the leaf), router violations 0, antenna violations 0, overflow 0
   spare-flop-trial: PASS

The ten nets are the nine that the change touched (the leaf, the reset,
the register's Q, the two new nets and four hold nets) and
``u_sel.u_table._0151_``, whose jog the router moved along its track at
the same length. The leaf is the only clock net whose wire moved. None of
the ten has a Metal1 wire before or after, only Via1 at the pins, which we
read from the two DEFs with a scratch script that is not part of the
target. The stages' constraint check, run on the changed database, left out
155 spare clock pins where the release leaves out 156, so the flop taken is
checked like a logic flop, and it found no gap.

Timing
------

The trial times the layout before and after with the router's extraction
and the flow's Liberty. Sign-off's slack and electrical groups
(``signoff run signoff/hstx_spare_flop_trial.toml --only slack,electrical
-j 3``, run by hand in mode func, which is the only mode of that
configuration) gave their own figures for the flop. Rising clock arrival
at the new sink, in ns:

======  =================  ============================  =========
Corner  New sink, early,   Leaf's other 7 sinks, late,   Sign-off,
        late               before and after              new sink
======  =================  ============================  =========
slow    1.965, 2.172       2.162 to 2.163, 2.171 to      2.182
                           2.172
typ     1.267, 1.401       1.394 to 1.395, 1.400 to      1.396
                           1.401
fast    0.861, 0.951       0.947, 0.951                  0.947
======  =================  ============================  =========

The eighth load slowed the leaf by 9 ps at the slow corner. Worst slack of
the paths into and out of the flop, in ns:

==========  =====  =============  ==========  ==========  ===========  ===============
Scene       Check  From register  Own Q to D  Reset       Out of flop  Sign-off
==========  =====  =============  ==========  ==========  ===========  ===============
fast        hold   +0.264         +0.226      +1.023      +0.226       +0.224 hold,
                                              (removal)                +0.964 removal
fast_shift  hold   +0.264         +0.226      +1.232      +0.226       not run
slow        setup  +7.876         +8.147      +5.626      +8.147       +7.860 setup,
                                              (recovery)               +5.587 recovery
slow_shift  setup  +48.476        +48.747     +25.732     +48.747      not run
==========  =====  =============  ==========  ==========  ===========  ===============

The worst hold is the flop's own loop through the or2. The whole layout's
worst slack did not move in any of the six scenes (the trial's slow setup
+0.862 ns, fast hold +0.060 ns in both modes), and sign-off gave +0.759 ns
of setup and +0.068 ns of hold on the result, run 40's figures, with 10 of
10 electrical items passed.

Clock check
-----------

The project's clock check read the result (``clocks.rpt`` of the trial)
beside the final layout's own report (``11_eco_clocks.rpt``):

======  =====  =============  ================  ===========
Corner  Clock  Sinks before,  Insertion (late)  Skew
               after
======  =====  =============  ================  ===========
slow    clk    8,823, 8,824   2.439 ns          0.461 ns
typ     clk    8,823, 8,824   1.557 ns          0.282 ns
fast    clk    8,823, 8,824   1.046 ns          0.183 ns
======  =====  =============  ================  ===========

Insertion and skew are the same before and after, since the new sink lies
inside clk's spread. fab_clk is unchanged (1,104 sinks, 2.154 ns and
0.429 ns at the slow corner), and every pair passes the limits of 2.7 ns
and 0.6 ns.

Sign-off's frozen check
-----------------------

``signoff/hstx_spare_flop_trial.toml`` compares the result with the final
DEF and keeps ports, pins, pin order, outline, placement, base layers and
the clock tree:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 62 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
           fail clock_tree: 1 changes: spare_01_k00 (was on spare_01_hold1.L_LO, is on clkbuf_leaf_0_u_sel_u_table__0011_.X)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

The new sink is the clock tree's one change, as expected. Sign-off counts
a spare flop whose clock pin sits on a hold tie as a sink of the tree
already, so it reports a sink that moved, not one that was added. The
target passes the other six items and prints this one. Its failure is read
here, not judged by the target.

Two scratch copies of the configuration, not committed, show what the
check can freeze in place of the clock tree:

- With ``except = ["spare_01_k00"]`` the check passed on the result with
  the note ``clock_tree: frozen.except allows 1 changes``. It also passed
  on the bad input below, with placement and base layers each allowing
  the moved flop, because an exception holds for every kept item.
- With ``layers = ["Metal1"]`` in place of the clock tree it failed on 4
  changes, each a new Via1 (on the leaf, one hold net and the two new
  nets), since a via counts on the layer below it as well.

Bad input
---------

With the flop moved by one site (``make spare-flop-trial VARIANT=spare
THREADS=3 SPARE_FLOP_MOVE=1 SPARE_FLOP_DIR=build/spare/flop-trial-move``)
the stage stopped and the target failed (make exit 2):

.. code-block:: text

   spare-flop-trial: spare_01_k00 moved by one site, as a bad input
   spare-flop-trial: 1 cells changed, 13 nets with other wires (9 touched), clock nets moved: 1 (0 besides the leaf), router violations 3, antenna violations 0, overflow 0
   spare-flop-trial: cells changed: spare_01_k00
   Error: spare_flop_trial.tcl, 369 spare-flop-trial: the change was not made in the metal layers alone

The three router violations are Metal1 spacing between the new Q net and
the rails at the moved flop. Sign-off's frozen check on that DEF, from a
scratch copy of the configuration, failed placement, base layers and the
clock tree.

Spare check
-----------

``make spare-check VARIANT=spare`` on the result, with the two spares
named in ``SPARE_USED``, passed with 1,948 spares free, 77 of 78 clusters
complete and the reach at 194.0 um (``u_sel.u_setup.np1[7]``), where the
final layout gives 177.7 um. Without them named it failed on the six pins
that left their ties.

Not checked
-----------

- Sign-off's shift mode, and its routing, antenna, DRC, LVS, equivalence
  and gate-level groups, were not run on the result, nor the scan shift
  and the four-state reset run. The sticky copy was not simulated.
- Sign-off's slack and electrical figures above come from a run by hand.
  The target runs only the frozen check.
- Only cluster 1 was tried.

Weaknesses
----------

- ``wire_states`` of the ECO snapshots compares each wire's length only.
  Here it would have counted 9 rerouted nets where sign-off counted 10, so
  the metal-only trial's count of moved clock nets rests on lengths. The
  flop trial compares every wire opcode by opcode. The shared procedure is
  unchanged, since release 1.2's ECO stage reads it.
- The leaf taken now has 8 loads, so a second flop near cluster 1 would
  have to find another leaf, and the nearest gated leaf was already full.
- An exception in the frozen check waives the name in every kept item, so
  excepting the new sink would also pass a move of that flop.
