Runs
====

These are the layout runs of ``hstx`` that decided something, failed ones
included. Each has a short record with the lines of the reports it rests on.
Setup figures are at the slow corner (slow_1p08V_125C) in mode func.
Runs 15 to 28 are of the compact outline (``VARIANT=compact``), whose core
is 3,722,800 um2, and runs 29 to 31 ECOs of run 28's layout
(``VARIANT=flag``), with 12 cells more. Up to
run 03 they come with ideal clocks and placement parasitics from
``build/flow/reports/6_summary.rpt`` and ``6_area.rpt``, and congestion is
the count of overflowing gcells in the estimate that ``place.tcl`` runs.
Later runs count them in the global route stage.

=====  ======================  ==========  ========  =======  =================  ==========  =====  =============  ===Run    What                    Reached     WNS (ns)  TNS      Hold WNS / TNS     Congested   DRC    Cell area      RTL commit
                                                     (ns)     (ns)               gcells             (um2, util.)
=====  ======================  ==========  ========  =======  =================  ==========  =====  =============  ===01     first placed run        placement   +1.016    0.000    -0.417 / -22.6     745         0      2,680,657,     d3417c5
                                                                                                    58%
02     equivalence             synthesis,  n/a       n/a      n/a                n/a         n/a    n/a            d3417c5
       (no answer, then pass)  placement
03     whole fabric unit in    placement   +1.002    0.000    -0.480 / -25.8     0           0      2,665,797,     d3417c5
       its fence                                                                                    57%
04     first routed layout     GDS         +0.824    0.000    +0.050 / 0         0           0      2,732,809,     d3417c5
                                                                  (fast)                            59%
05     first whole sign-off    sign-off    +0.857    0.000    +0.055 / 0         0           0      2,732,809,     d3417c5
                                                                  (fast)                            59%
06     second whole sign-off   sign-off    +0.857    0.000    +0.055 / 0         0           0      2,732,809,     d3417c5
       (SIGNOFF OPEN)                                             (func, fast)                      59%
07     shift mode repaired,    sign-off    +0.822    0.000    +0.054 / 0         0           0      not kept       75e0fe4
       chip feed points        slack, ir                          (fast)
08     unit and carrier gates  GDS         +0.790    0.000    +0.065 / 0         0           0      2,750,633,     714531e
                                                                  (fast)                            59%
09     third whole sign-off    sign-off    +0.784    0.000    +0.065 / 0         0           0      2,750,633,     714531e
       (SIGNOFF PASS)                                             (func, fast)                      59%
10     memory gates, gates     GDS         +0.798    0.000    +0.079 / 0         0           0      2,748,447,     8f45071
       beside the clock pins                                      (fast)                            59%
11     frozen outline, memory  sign-off    +0.978    0.000    +0.095 / 0         0           0      2,755,336,     8f45071
       pin diodes (SIGNOFF                                        (func, fast)                      59%
       PASS)
12     combiner gates at the   sign-off    +0.935    0.000    +0.090 / 0         0           0      2,749,240,     8f45071
       clock pins (SIGNOFF                                        (func, fast)                      59%
       PASS)
13     descriptor table out    sign-off    +0.861    0.000    +0.101 / 0         0           0      2,760,881,     8f45071
       of the fabric fence                                        (func, fast)                      59%
       (record failed)
14     release run of          sign-off    +0.861    0.000    +0.101 / 0         0           0      2,760,881,     8f45071
       release 1.0                                                (func, fast)                      59%
       (SIGNOFF PASS,
       release bars)
15     compact floorplan,      global      +0.858    0.000    +0.100 / 0         15          n/a    not kept       8f45071
       staging over u_tti0     route                          (fast)
16     staging 60 um east      GDS         +0.743    0.000    +0.048 / 0         0           0      2,752,359,     8f45071
                                                              (fast)                                74%
17     channel outside the     global      +0.840    0.000    +0.100 / 0         0           n/a    not kept       8f45071
       fabric fence            route                          (fast)
18     first whole compact     sign-off    +0.744    0.000    +0.048 / 0         0           0      2,752,359,     8f45071
       sign-off (views and                                    (func, fast)                          74%
       record missing)
19     diodes at every input   sign-off    +0.339    0.000    +0.074 / 0         0           0      not kept       8f45071
       pin (stopped after                                     (fast)
       LVS)
20     fabric input buffers    sign-off    +0.573    0.000    +0.061 / 0         0           0      2,755,119,     8f45071
       in the fence (record)                                  (func, fast)                          74%
21     release run of          sign-off    +0.573    0.000    +0.061 / 0         0           0      2,755,119,     8f45071
       release 1.1                                            (func, fast)                          74%
       (SIGNOFF PASS,
       release bars; fence
       edges failed)
22     fence's clock buffers   sign-off    +0.729    0.000    +0.058 / 0         0           0      not kept       8f45071
       kept, side rows at                                     (func, fast)
       45% (electrical
       failed)
23     ECO repairs test        sign-off    +0.729    0.000    +0.046 / 0         0           0      not kept       8f45071
       controls and port                                      (func, fast)
       buffers (input
       antenna failed)
24     fabric inputs meet a    sign-off    +0.729    0.000    +0.046 / 0         0           0      2,755,529,     8f45071
       buffer first                                           (func, fast)                          74%
       (record)
25     release run of          sign-off    +0.729    0.000    +0.046 / 0         0           0      2,755,529,     8f45071
       release 1.1                                            (func, fast)                          74%
       (SIGNOFF PASS,
       release bars)
26     release run of 996fd75  sign-off    +0.729    0.000    +0.046 / 0         0           0      2,755,529,     8f45071
       under sign-off 1.6d                                    (func, fast)                          74%
       (SIGNOFF PASS,
       release bars)
27     port buffers beside     sign-off    +0.727    0.000    +0.047 / 0         0           0      2,755,529,     8f45071
       far-reaching inputs                                    (func, fast)                          74%
       (record)
28     release run of          sign-off    +0.727    0.000    +0.047 / 0         0           0      2,755,529,     8f45071
       release 1.1                                            (func, fast)                          74%
       (SIGNOFF PASS,
       release bars)
29     release 1.2 ECO,        sign-off    +0.727    0.000    +0.047 / 0         0           0      2,755,642,     8f45071
       first layout (two                                      (func, fast)                          74%            and eco/
       clock wires moved,
       DRC not finished)
30     release 1.2 ECO,        sign-off    +0.727    0.000    +0.047 / 0         0           0      2,755,642,     8f45071
       record run (SIGNOFF                                    (func, fast)                          74%            and eco/
       PASS, extra DRC rules)
31     release run of          sign-off    +0.727    0.000    +0.047 / 0         0           0      2,755,642,     8f45071
       release 1.2 (SIGNOFF                                   (func, fast)                          74%            and eco/
       PASS, release bars)
=====  ======================  ==========  ========  =======  =================  ==========  =====  =============  ===

The RTL commit names the text that was synthesized. The flow changes that
each record describes were not always committed when the run was made. For
runs 01 to 03, which stop at placement, DRC counts the legality findings of
``check_placement`` and hold is not yet repaired. From run 04 on, timing is
after extraction (``10_summary.rpt``) and DRC counts the router's
violations. Sign-off runs give the sign-off command's own slack.

Records:

- ``01-first-placed.rst``, the first placed run of this flow, with the
  density around the fabric unit and the memory read paths,
- ``02-equivalence.rst``, the equivalence check that gave no answer and the
  one that passed,
- ``03-fabric-fence.rst``, the congestion at the staging memory's corner and
  its fix,
- ``04-routed.rst``, the first layout through clock tree, routing and GDS,
- ``05-first-signoff.rst``, the first whole sign-off run and its fixes,
- ``07-shift-hold.rst``, hold in shift mode and the chip's feed points,
- ``08-unit-gates.rst``, the unit and carrier gates and the third whole
  sign-off run (run 09),
- ``10-idle-power.rst``, the changes that brought idle power under its
  limit,
- ``11-final-signoff.rst``, the memory pin antennas and the whole sign-off
  run on the frozen outline,
- ``12-root-branches.rst``, the last long root branches and the whole
  sign-off run of run 12's layout,
- ``13-table-outside-fence.rst``, the next-descriptor table placed beside
  its readers, and the usage along the fabric fence's edge before and after,
- ``14-release.rst``, the release run of release 1.0 with its sign-off lines
  and own scripts,
- ``eco-trial.rst``, the ECO stage on the run 12 layout against a shorter
  clk period and a larger hold uncertainty, with sign-off's figures before
  and after, and the stage on the real layout, where it changed nothing,
- ``handoff-views.rst``, the hand-off views of the run 12 layout and their
  first load as the chip would read them,
- Compact input antennas, the diodes beside the compact layout's input
  pins and each input's antenna ratio inside the block, before and after,
- Bench in the team's simulator, the eleven runs of ``make bench-sim`` on
  the release RTL, against the same runs in Verilator,
- Fence edge check on every side, the fabric fence's outline measured side
  by side and layer by layer on the release and compact layouts at global
  route, and the check stopping on a damaged heat map.
- Runs 15 to 17: the compact floorplan, the west-edge congestion of the
  first compact route, the staging memory moved east and the channel
  outside the fabric fence,
- Run 18: first whole sign-off of the compact outline,
- Run 19 and its sequel: the compact input pins, with the diodes at every
  input pin and the fabric inputs' buffers kept in the fence,
- Run 20: the record run of the compact layout, with its views, power
  shares and library comparison,
- Run 21: the release run of release 1.1, and the default build against
  run 14's layout,
- Runs 22 to 24: the fence edge check moved to the flow's own global
  route, the global-route trials of the fence settings, and the whole runs
  that closed the compact fence's edges, the test controls' nets, the port
  buffers and the fabric inputs' first gates,
- Run 25: the release run of release 1.1 on the closed layout.
- Runs 26 and 27: release 1.1 passing its release bars again under sign-off
  1.6d, and the port buffers beside the far-reaching inputs, with their
  trials and the record run of the new layout,
- Run 28: the release run of release 1.1 with those buffers.
- Runs 29 and 30: release 1.2, the ECO that adds the overrun flag of a TTI
  without its commit to run 28's layout, and its record run; run 31 is its
  release run. ``eco-cells.png`` shows the new cells of run 30's layout.
- Runs 32 to 37: release 1.3's layout trials, the spare clusters and their
  review, release 1.1's pins, and the repair settings that keep room on
  the gate enables. Run 38 is the first record run, whose layout failed
  the fence edge check, run 39 the record run of the layout that passes
  it, and run 40 the release run. ``spare-clusters.png`` shows the spare
  cells of run 39's layout.
- Idle power of release 1.3, the standard-cell power of release 1.1's and
  release 1.3's operating points split by category and by unit, which puts
  release 1.3's extra 0.031 mW at idle in the root clock tree.
- Spare flop trial, the first spare flop taken into use, in metal alone on
  run 40's layout, with the new sink's arrival, hold and setup into and out
  of it, the clock check and sign-off's frozen check, and a moved flop as
  the bad input.
- Mask comparison, release 1.3's GDS against itself, against its
  metal-only trial and against a copy with one cell moved.
- Run 41: release 1.4's ECO on run 40's layout, with the patch's two forms,
  the stage's trials and the masks. Run 42 is its record run, and run 43
  the release run. ``pad-eco.png`` shows the used spares and the rerouted
  nets of run 42's layout (``make pad-picture VARIANT=pad``).
- Run 44: release 1.5's layout trials, the global route at the staging
  memory's southeast corner and the settings that cleared it, with the
  layout's figures. Run 45 is its record run, with the spare check's trial
  mended, and run 46 the release run. ``mend-layout.png`` shows run 45's
  final layout with its spare clusters (``make spare-picture
  VARIANT=mend``).

``compact-routed.png`` (cells by unit) and ``compact-congestion.png`` (the
viewer's routing heat map) are of run 28's final layout.

The pictures come from ``make picture`` (OpenROAD's viewer on the placed
DEF), reduced to 96 colours with ImageMagick's ``convert`` to keep them
small. ``placed.png`` is the latest placed layout and ``routed.png`` the routed
layout of the release run, both with cells coloured by unit.
