Runs 22 to 24: the compact fence's edges in the flow's global route
===================================================================

Review row D7 asks that the compact fabric fence's sides stay under 100%
on every layer at global route. Run 21 left them at 100% on Metal2 and
Metal3 in the fence edge check (run record of run 21). This record gives
what the check reads now, the global-route trials of the fence settings,
and runs 22 to 24, the whole sign-off runs of the settings that were
kept, with the ECO stage's mends that they called for.

What the check reads
--------------------

Up to run 21 the check routed the saved global-route DEF again in
OpenROAD's viewer and read its heat maps. That router is not the one whose
guides detailed routing follows. The flow's global route leaves its own
usage and capacity for every gcell and layer in the database, and the
global route stage now writes them out (``reports/8_gcells``, Fence edge
usage in the flow notes). In both, the tracks that the layer adjustments
keep back count as used: an empty gcell far from the core reads 21.4% on
Metal2 in both (3 of 14 tracks at the adjustment of 0.2), and with the
adjustment raised to 0.5 in a scratch run the viewer's reads 50%. So 100%
means, in both, that the route took every track that it was given.

The check now judges the flow's route and prints the viewer's beside it,
judged by nothing. On the compact layout of run 21, rebuilt at commit
3e8beea (the new check with run 21's settings; global-route DEF identical
to run 21's, ``make global-route edge-usage VARIANT=compact THREADS=4``),
the two routers read:

=====  ========================  =================  =================
Side   Cells beyond (um)         Flow's route       Viewer's route
                                 (gcells at 100%)   (gcells at 100%)
=====  ========================  =================  =================
south  x = 10.08 to 860.72       Metal2 1, Metal4   Metal2 35,
                                 1                  Metal3 12
east   y = 911.42 to 1,179.36    none (94.4%)       Metal2 10,
                                                    Metal3 20
north  x = 10.08 to 804.56       none (76.5%)       Metal2 2, Metal3 1
west   y = 1,150.70 to 1,179.36  none (80.0%)       Metal2 2
=====  ========================  =================  =================

The viewer's router fills the lower layer of each direction first (Metal4
at 66.7% at worst on the south side, where Metal2 stood full on 35
gcells); the flow's spreads the same wires over both (Metal2 and Metal4 at
100% on one gcell each, in the 12 um channel at x = 302.4 and 770.4 um).
The target failed on that layout as it should (``make`` exit status 2):

.. code-block:: text

   edge-usage: Metal2 at 100.0% on the south side at y 911.42 um, 1 gcell at 100% or more, at or above the limit of 100%
   edge-usage: Metal4 at 100.0% on the south side at y 911.42 um, 1 gcell at 100% or more, at or above the limit of 100%

On damaged copies of that layout's usage files the script stopped before
any table and exited 1: one line removed from the Metal3 file, one value
replaced by text, and the Metal4 file removed:

.. code-block:: text

   edge-usage: .../Metal3.csv: 73401 gcells where the grid has 73402
   edge-usage: .../Metal3.csv:7: cannot read 0.000 36.000 7.200 43.200 abc
   edge-usage: .../Metal4.csv is missing

Causes along the fence
----------------------

Read on the layout of run 21:

- The rows just past the channel south of the fence were the densest of
  the band: 322 cells in the 7.6 um of rows from y = 883.2 um, 97% of their
  area, against 50 to 58% further south. At placement the same rows held
  56%. The clock tree and the repairs after it had added them: the tree
  builder and repair legalize their own cells, and a cell without a group
  may not stand in a fence, so those meant for the fence landed in the
  first free rows past its channel. 169 of them were sg13g2_buf_8 and 58
  sg13g2_buf_16, clock buffers of the fabric unit.
- Of the 946 nets with pins on both sides of the fence's outline, 232 were
  clock nets from a buffer outside to sinks inside.
- In the routed layout, 1,024 nets cross the south side: 640 have pins in
  the fence, 319 lead to the first north memory (u_tti3) or its read
  registers and only pass over the fence, and 65 are others. With those
  319 taken out of the viewer's route (a scratch run), the north and slot
  sides came clear and the south and east sides stayed full on Metal2 and
  Metal3.
- The wires that leave the fence eastward gather at its southeast corner,
  where the east side's first gcells cross 20 to 23 wires each on Metal3
  and Metal5 in the routed layout.

Trials
------

Each trial is ``make global-route edge-usage VARIANT=compact THREADS=4``
at commit c571563 with the fence settings of ``compact.mk`` set as listed
(trial T7 is the commit's own), from a build folder that held run 21's
synthesis. "Keep" is ``FENCE_KEEP_CELLS`` for the fabric fence (none:
``FENCE_KEEP`` empty), "side rows" the 40 um beyond the channel held to 45%
in global placement (``FENCE_EDGE_DENSITY``; inside: the same depth inside
the fence too), "shape" is ``FABRIC_FENCE_SHAPE``. Setup is the stage's
worst slack at the slow corner, hold at the fast corner, both on
global-route parasitics. Full gcells count those at 100% along the
measured sides.

=====  ======  ======  ==========  ========  =====  =====  ===================  ========
Trial  Keep    Shape   Side rows   Overflow  Setup  Hold   Flow's route: full   Viewer's
                                   (gcells)  (ns)   (ns)   gcells (worst)       full gcells
=====  ======  ======  ==========  ========  =====  =====  ===================  ========
T0     none    west    none        0         0.868  0.098  2 (south)            82
T1     all     west    none        1         0.048  0.091  37 (south 19,        103
                                                           east 18)
T2     all     column  none        1         0.767  0.079  11 (east 9,          53
                                                           south 2)
T3     none    west    45%         0         0.788  0.097  2 (south Metal4)     74
T4     none    east    none        0         0.909  0.079  8 (south 7, slot     166
                                                           1)
T5     none    column  none        2         0.720  0.088  18 (east Metal3 7,   71
                                                           Metal5 11)
T6     clock   west    none        2         0.818  0.099  0 (94.1%)            67
T8     none    west    45%, also   0         0.766  0.097  2 (south)            84
                       inside
T7     clock   west    45%         0         0.817  0.098  0 (94.4%)            73
=====  ======  ======  ==========  ========  =====  =====  ===================  ========

T0 is run 21's settings with the new check. Reading the trials:

- Keeping every new cell in the fence (T1) moved the repair buffers,
  inverters and tie cells in as well and crowded the fence's own edge
  rows. The flow's route grew full along the south and
  east sides, and setup at global route fell from 0.868 to 0.048 ns, since
  the buffers moved to their loads and away from their drivers.
- The fence's band box east of the slot (T4) or as a column down to the
  staging memory (T2, T5) frees part of the first north memory's pins from
  the fence, but the column puts the southeast corner against the staging
  memory's northeast corner, where the east side's wires then meet (Metal3
  and Metal5 full), and the east box puts the second north memory's wires
  over it instead (166 full gcells in the viewer's route).
- The rows beyond the channel at 45% (T3) and the clock buffers kept in the
  fence (T6) each improve the south side of the flow's route. Together
  (T7) they leave no full gcell along any side and no overflow. T6 alone
  overflowed by one track at two gcells of the west column beside the
  staging memory, which stays the band's busiest corridor (Metal4 at 93%
  or more on 180 of its gcells in T7).

The fence keeps run 21's shape and takes T7's settings: the fabric clock
tree's buffers join the fence, and the rows beyond the channel take 45%.
Both are in the flow notes (Fences and new cells) and the specification
(Compact outline).

Run 22
------

Run 22 is ``make signoff VARIANT=compact SIGNOFF_ARGS=--record THREADS=8``
in a worktree of commit c571563 whose build folder held run 21's build, so
that every layout stage ran again. At 8 threads the global route gave
T7's figures digit for digit (94.4% at worst, no overflow). Sign-off failed
on two checks besides the committed views, which run 21's layout had
passed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 228 s
           fail slew/func/slow_1p08V_125C: 8 pins over; worst u_rd.u_cg_unit.u_cell/SCE 2.852 ns (at most 2.507), u_rd.u_cg_set.u_cell/SCE 2.823 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 8 pins over; worst u_rd.u_cg_unit.u_cell/SCE 2.852 ns (at most 2.507), u_rd.u_cg_set.u_cell/SCE 2.823 ns (at most 2.507)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_data[7]
   SIGNOFF FAIL hstx-compact (not signed off): 28 passed; failed: electrical, rebuilt; not applicable: frozen, levels, faults, record

- The slew misses sit on one net, ``u_rd._1466_``: a synthesis buffer
  (``sg13g2_buf_1``) drives the SCE pins of seven of readout's clock
  gates, from the unit gate at the southwest corner (x = 42 um) to the
  gates at x = 2,136 um. In run 21 the same seven gates stood between
  x = 14 and 939 um and the net passed. The net carries the test
  controls, which both modes hold constant, so the flow's timer gives it
  no transition and no stage repaired it. With the constants lifted in a
  scratch session on the same layout the timer read 2.84 ns at the unit
  gate's SCE and the same 8 pins over the limit; with them held, 0.71 ns.
- ``fab_data[7]`` lost its port buffer to setup repair in the tree stage:
  the port drove a buffer and four FIFO flops directly from that stage on.
  Run 21's tree stage had kept it.

A first mend in the tree stage (port buffers kept from repair, and the
stage's electrical repair run once more with the test controls free)
changed the global route, which then read 100% on two Metal4 gcells and
one Metal5 gcell of the fence's east side. It was taken back. The ECO
stage mends both on the routed layout instead (commit 4b0b622, flow notes,
ECO): with ``FREE_TEST_CONTROLS`` it checks and repairs slew and load with
the test controls free, as sign-off measures them, and with
``ECO_PORT_BUFFERS`` it puts a port buffer back in front of the loads of
any port that meets logic, beside its pin. The layout up to the ECO stage
stays run 22's.

Run 23
------

Run 23 is the same command at commit 4b0b622, after run 22's build. The
layout up to the ECO stage was run 22's (the same slack at every scene
before the ECO). The ECO stage found the test-control net over its limits
and ``fab_data[7]`` without a buffer, and mended both in one round:

.. code-block:: text

   eco: signoff slow setup_wns 0.728 setup_tns 0.000 setup_ends 0 hold_wns 0.173 hold_tns 0.000 hold_ends 0 slew 8 cap 3 fanout 0
   eco: 1 ports meet logic with no buffer between
   eco: port fab_data[7] meets logic; buffer fab_data_7__eco_port16910 put in front of 5 loads in fabric_fence
   eco: round 1 added 31, resized 24, moved 0, removed 0 cells, 88 nets to route
   eco: round1 slow setup_wns 0.728 setup_tns 0.000 setup_ends 0 hold_wns 0.170 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: 88 nets rerouted, router violations 0, antenna violations 0

Sign-off passed every check but the committed views (29 passed), with
setup +0.729 ns and hold +0.046 ns. Every own script passed but the input
antenna check:

.. code-block:: text

   fab_data[36]   Metal2    116.2  Metal3  Metal2      19.7  Metal3  over
   input-antennas: 1 over 100 without a diode at the pin: fab_data[36]
   input-antennas: FAIL

``fab_data[36]``'s first gate was a delay cell that hold repair had put in
front of its port buffer, 54 um from the pin. The route reached it on
Metal2 straight down from the pin, and its diode, legalized 9.6 um aside
in the crowded slot, only through a Metal3 jog. In run 21 the input had
passed. Nine fabric inputs met such a delay cell first, or a port buffer
that hold repair had made a delay cell. Since commit 74fe7ad an input whose
pin opens into a fence must meet a buffer, and the ECO stage puts one
beside the pin in front of the delay cell (review row E3).

Run 24
------

Run 24 is ``make signoff VARIANT=compact SIGNOFF_ARGS=--record THREADS=8``
at commit 74fe7ad, after run 23's build. Up to the ECO stage the layout
was again run 22's, and the ECO stage mended the test-control net, put
buffers in front of nine fabric inputs and routed the touched nets in one
round:

.. code-block:: text

   eco: 9 ports need a buffer in front of their loads
   eco: port fab_data[36] needs a buffer; fab_data_36__eco_port16915 put in front of 1 loads in fabric_fence
   eco: port fab_data[7] needs a buffer; fab_data_7__eco_port16918 put in front of 5 loads in fabric_fence
   eco: round 1 added 39, resized 24, moved 0, removed 0 cells, 104 nets to route
   eco: round1 fast setup_wns 4.125 setup_tns 0.000 setup_ends 0 hold_wns 0.058 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: 104 nets rerouted, router violations 0, antenna violations 0

Sign-off passed every check but the committed views, which were then
copied from the run's hand-off folder into ``views/compact``, and wrote the
record (setup +0.729 ns at the slow corner, hold +0.046 ns at the fast
corner in mode func, +0.058 ns in mode shift). It took 58 minutes beside
other runs. Every own script passed:

.. code-block:: text

   power: idle                                0.885 mW over 2.000 ms,  13.6% of full load  pass (limit 15%)
   power: one carrier, five 16QAM codes       1.639 mW over 2.000 ms,  25.3% of full load  pass (limit 40%)
   scan-shift: PASS
   RESETX PASS
   own-counts: PASS
   reset-seeds: 32 of 32 runs passed
   handoff-check: 27 passed, 0 failed
   pin-table: doc/integration.rst matches build/compact/flow/final/hstx.def (129 signal pins, 2 supply nets)
   edge-usage: every side under 100% on every layer
   input-antennas: 81 inputs of build/compact/flow/final/hstx.def, worst 903.3 of 200 (scan_in[7]), 79 with a diode at the pin (within 30 um, joined no later than the first gate)
   input-antennas: PASS

The fence edge table of the flow's route, as in T7:

=====  ==========================  ======  ======  ======  ======
Side   Cells beyond (um)           Metal2  Metal3  Metal4  Metal5
=====  ==========================  ======  ======  ======  ======
south  x = 10.08 to 860.72         93.3%   94.1%   86.7%   94.4%
east   y = 911.42 to 1,179.36      80.0%   83.3%   86.7%   94.4%
north  x = 10.08 to 804.56         73.3%   76.5%   93.3%   82.4%
west   y = 1,150.70 to 1,179.36    80.0%   76.5%   93.3%   76.5%
=====  ==========================  ======  ======  ======  ======

The viewer's reroute of the same DEF, reported beside it, still has 73
gcells at 100%: Metal2 24 and Metal3 12 along the south side, 8 and 23
along the east side, and 6 on the north and slot sides.

The clock check on the final layout gave clk 2.506 ns of insertion and
0.338 ns of skew at the slow corner (run 21: 2.452 and 0.492), and fab_clk
2.060 and 0.353 ns (run 21: 1.930 and 0.192). The fabric tree's buffers
now stand with their sinks in the fence, and its skew rose; both stay
under the limits of 2.7 and 0.6 ns.

Release 1.0
-----------

The default build of commit 74fe7ad, ``make gds THREADS=8`` in a clean
clone, took 3 minutes 4 seconds beside run 24 and gave run 14's final DEF
byte for byte (sha256 104b4985...). Its ECO stage, with neither new
setting, found nothing to change. ``make edge-usage`` on that build reports
release 1.0's fence in the flow's route with 58 gcells at 100% (Metal2 9
and Metal4 37 along the south side of the band box, 12 more on its other
sides), and 113 in the viewer's reroute; the release build only reports
them (review row E4).
