Runs 29 and 30: release 1.2's ECO on the compact layout
=======================================================

Release 1.2 sets the overrun flag at the switch point of a TTI whose
descriptors came without their commit (specification, Release 1.2). Both
runs start from release 1.1's final layout as ``make VARIANT=compact gds``
rebuilds it in the same checkout, whose final DEF was run 28's byte for
byte (sha256 5064f9d7...), and the default build of the same checkout gave
run 14's (sha256 104b4985...).

Netlist change
--------------

The patched RTL synthesized to 33,269 cells (30,955 logic cells, 207 fewer than release 1.1's netlist). ``flow/eco_derive.py``
compared it with release 1.1's routed netlist at 31,951 endpoints, with
``scan_en`` and ``scan_mode`` held low:

.. code-block:: text

   eco-derive: 31951 endpoints, 3 not proved equal to the layout (2 of them by signature alone): u_in.flags_q[0]$_DFF_PP0_/D u_in.u_cg_flags.u_cell/GATE u_in.u_cg_unit.u_cell/GATE
   eco-derive: walk 1: 8 new cells, 28 layout nets proposed, 4 not proved, 2 nets of the new synthesis to build
   eco-derive: walk 2: 12 new cells, 11 layout nets proposed, 2 not proved, 0 nets of the new synthesis to build
   eco-derive: walk 3: 12 new cells, 0 layout nets proposed, 0 not proved, 0 nets of the new synthesis to build
   eco-derive: reconnect rebuffer6157/A (for u_in.u_cg_unit.u_cell/GATE) from u_in.u_cg_unit._03_ to eco_u_in.u_cg_unit._03_

Random signatures alone found two of the three endpoints. The unit clock
request is a wide OR whose other terms were high under every pattern, and
only the checker showed that it changes. Its gate is driven through an
inverter pair over a 1.2 mm wire, so the script reconnects the pair's input
and keeps the pair. The first version of the script also wrote out layout
nets whose proof had failed beside proved ones (review row G1), which the
third walk now rules out.

Run 29
------

The ECO stage (``make flag-eco VARIANT=flag THREADS=8``, 2.5 minutes) placed
the 12 cells within 9 um of their targets on 15 fill cells, two of them
south of the fabric fence's channel, routed the 36 touched nets again
without overflow, router or antenna violations, and left the timing as it
was (slow setup +0.749 to +0.748 ns, fast hold +0.062 ns). The router
also moved 17 nets that the change did not touch, two of them clock leaf
nets beside the two cells south of the channel:

.. code-block:: text

   rerouted clknet_leaf_1_u_in_u_table__0030_ (not touched)
   rerouted clknet_leaf_2_u_cmb__1469_ (not touched)

Both new cells stood under a clock wire on Metal2, and the router moved
the clock to reach their pins. Sign-off's frozen check passed (cells_added
12, cells_removed 0, cells_moved 0, nets_rerouted 54), since it compares
the clock tree's cells, places and sinks and not its wires. A sign-off run
of the layout, logic, timing and deck groups passed every group it
finished (slack, equiv, rtl, frozen, clocks, routing, antenna, ir, lvs and
12 more) before it was stopped in DRC's extra rules once the layout had
been replaced, and the equivalence checker proved the ECO's netlist equal to the patched
RTL in 13 s.

The fix keeps every new cell from under a clock wire on Metal1 or Metal2,
and names the clock nets to the router as the last to give way. Naming
them alone, in a run between, still moved the same two nets.

Run 30
------

Run 30 is ``make flag-signoff VARIANT=flag SIGNOFF_ARGS=--record THREADS=8``
at commit e654a43, which added the bench patch, in the project's checkout,
59 minutes in all. The ECO stage placed the two cells south of the channel
away from the clock wires (8.9 and 5.4 um from their targets) and the rest
as before. Of the 52 nets with other wires, 36 are the touched ones and 16
are signal nets that the router moved, none of them a clock net. Sign-off
passed every group and wrote the record:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 206 s
   PASS  slack        42 of 42 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 2178 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 147 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hstx-flag: 32 passed; not applicable: levels, record

Not being a release, the run also ran the kit's extra DRC rules, which
release runs of over 10,000 cells leave out, and passed them. The fault
(the flag set at the table clear) was caught by the errors run, and no
mutant that sign-off drew fell on the new lines. Every own script passed:
scan shift through all eight chains, the four-state reset run, 99.53% of
flops gated, 24 of 24 bench runs (uncommitted: 6 switch points judged, 3
with the flag due, at most 29.0 ns after the switch point), 32 of 32
random-start resets, 27 of 27 checks of the chip-level load, the pin
table, the fence edges in the ECO's own global route (94.4% at worst), the
input antennas (55.4 of 200 at worst), the equivalence checker (equivalent, 8 s) and the
route judgement trial.

The timing models moved by at most 7.2 ps at the slow corner and 3.2 ps at
the fast one (``flow/lib_diff.py`` against release 1.1's), the most on
``smp_valid``'s clock-to-output. No net of that path was touched. The
combiner's clock branch ``clknet_2_0__f_u_cmb_u_sum__0001_`` took 6 fF more
at the slow corner, from rerouted wires that now run beside it within 1 um
(``net2426``, the copy of ``seq_switch`` that feeds the new cells, for 69
um, and two moved nets for 180 and 200 um). The LEF is release 1.1's byte
for byte.

.. image:: eco-cells.png
   :width: 480

The new cells (red) with their nets, on run 30's layout. The grey area is
the fabric fence, the band below it the channel kept free outside its
south side.

=====================================  ======================  ======================
figure                                 run 28 (release 1.1)    run 30 (ECO)
=====================================  ======================  ======================
cells added / removed / resized        (start)                 12 / 0 / 0 (fill cells
                                                               aside: 13 / 15)
cells moved                            (start)                 0
nets rerouted (sign-off's count)       (start)                 53 (36 touched)
setup WNS, func slow                   +0.727 ns               +0.727 ns
setup WNS, shift slow                  +20.384 ns              +20.379 ns
hold WNS, func fast                    +0.047 ns               +0.047 ns
hold WNS, shift fast                   +0.058 ns               +0.058 ns
clk insertion / skew, slow             2.506 / 0.338 ns        2.506 / 0.338 ns
fab_clk insertion / skew, slow         2.060 / 0.353 ns        2.060 / 0.353 ns
power, full load                       6.484 mW                6.485 mW
idle / one carrier                     13.6% / 25.3%           13.6% / 25.3%
static IR drop, VDD / VSS              0.036% / 0.034%         0.036% / 0.034%
wire length                            3,446,669 um            3,447,361 um
vias                                   383,262                 383,415
DRC violations                         0 (main rules)          0 (main and extra)
=====================================  ======================  ======================
