Run 14: the release run of release 1.0
======================================

Run 14 is ``make signoff SIGNOFF_ARGS=--release THREADS=8`` from a clean
checkout of commit 7b19a8a with an empty build folder. It rebuilt the
layout from the RTL (synthesis, floorplan to routing, the ECO stage, GDS),
built the power points and the hand-off views, ran the sign-off command
with its release bars in modes func and shift at the slow, typical and fast
corners, and then every own script. It took 44 minutes of wall time.

The layout is byte for byte that of run 13 (the final DEF and netlist
equal those of run 13's ``make gds``). The ECO stage timed it on sign-off's
parasitics and found nothing to change:

.. code-block:: text

   eco: signoff slow setup_wns 0.860 setup_tns 0.000 setup_ends 0 hold_wns 0.277 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: signoff fast setup_wns 4.338 setup_tns 0.000 setup_ends 0 hold_wns 0.101 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: no setup, hold, slew, capacitance or fanout miss in any scene, the routed layout passes unchanged

A release run compares its figures with ``runs/signoff.csv`` and may not
write it. The record was therefore written ahead of this run, on the same
layout, by two sign-off runs limited to the recorded checks (``--only``
with ``--record``, commit 7b19a8a). Every recorded figure of run 14 lay
within its 2%.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        42 of 42 items passed, 257 s
   PASS  coverage     3 of 3 items passed, 639 s
   PASS  drc          3 of 3 items passed, 934 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 940 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1206 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hstx: 31 passed; not applicable: frozen, levels, faults

==========================================  ==================================
Figure                                      run 14
==========================================  ==================================
setup slack, func, slow / typical / fast    +0.861 / +3.805 / +4.363 ns
setup slack, shift, slow                    +21.741 ns
hold slack, func, slow / typical / fast     +0.277 / +0.187 / +0.101 ns
hold slack, shift, slow / typical / fast    +0.316 / +0.187 / +0.101 ns
static IR drop, VDD / VSS                   0.040% (0.481 mV) / 0.024% (0.290 mV)
line and branch coverage                    99.72% / 96.65%
mutants caught, all / control               29 of 30 / 17 of 20
power, typical, workload (sign-off)         7.366 mW, 1.035 mW of it in the memories
die area (goal at most 4,771,000 um2)       4,770,470 um2
wire length                                 3.434 m
==========================================  ==================================

The rebuilt check found the committed LEF equal to the built one and 0
entries of each Liberty file different. DRC ran the kit's main rules only,
as a release of this size does. The same layout passed the extra rules too
in run 13, which was not a release run.

Own scripts
-----------

Every own script passed after the sign-off command:

==========================  =======================================================================
Script                      Result
==========================  =======================================================================
feed points                 810 VDD and 728 VSS points, equal to the committed file
clock check, slow corner    clk 2.282 ns insertion, 0.356 ns skew; fab_clk 1.928 / 0.226 ns
clock check, typ / fast     clk 1.457 / 0.977 ns insertion; fab_clk 1.238 / 0.830 ns
power points, typical       full load 6.332 mW, idle 0.897 mW (14.2%), one carrier 1.633 mW (25.8%)
scan shift                  8 of 8 chains, 256 bits each, 0 wrong
four-state reset            408 clk and 304 fab_clk cycles judged, 0 unknown
utilization, gating         53.06%; 99.53% of flops (9,494 of 9,539) behind 380 gates
rules bench                 22 of 22 runs, 197 s
random-start resets         32 of 32 runs (seeds 1 to 8)
chip-level load of views    22 of 22 checks
pin tables                  integration notes equal the final DEF (129 pins, 2 nets)
fabric fence edge           Metal2 and Metal3 at 100% of capacity on the south edge (below)
==========================  =======================================================================

The chip-level load timed all 123 data ports against the interface note's
budgets on each Liberty model with no negative slack (worst +0.341,
+0.188 and +0.105 ns at the slow, typical and fast corners, all on
``scan_in[0]``). The models lay within 30.6 ps of flat timing with the same
SDC. They do not carry the 9.3 ns bound on ``rst_n`` and ``fab_rst_n``,
which the check prints and does not judge.

The fabric fence edge report judges nothing in the release build. From the
run's own heat maps it gave these figures along the fence's south edge
(the band box, y = 1,174.92 um, x = 342.80 to 607.21 um) and at run 12's
hot span (x = 770 to 864 um):

========  ==========  =========  ==============  ==============
Layer     edge worst  at x (um)  gcells at 100%  hot span worst
========  ==========  =========  ==============  ==============
Metal2    100.0%      338.4      33              100.0%
Metal3    100.0%      388.8      11              100.0%
Metal4    93.3%       403.2      0               66.7%
Metal5    58.8%       604.8      0               58.8%
========  ==========  =========  ==============  ==============

Metal2 and Metal3 reached 100% of their capacity on the release layout, on
33 and 11 gcells of the edge. This is full usage, not overflow. No gcell of
any layer went above 100%, and global route counted no congested gcell
(``congested_gcells 0``). Metal4, where the old hot spot ran out of tracks,
kept one track in fifteen at its worst gcell.

What was not checked
--------------------

- The kit's extra DRC rules in this run (they passed in run 13).
- Density, metal fill and the inside of the memories, which DRC and LVS
  treat as black boxes.
- Shift mode in the timing models, and DRC or LVS of the chip-level top.
- Mutants 17, 102, 104 and 109 still count as survivors in sign-off. The
  rules bench catches each of them, but the sign-off's count cannot see it.

.. image:: routed.png
   :width: 640
