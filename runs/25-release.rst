Run 25: the release run of release 1.1
======================================

Run 25 is ``make signoff VARIANT=compact SIGNOFF_ARGS=--release
THREADS=8`` from a clean clone of commit 5d1edf4, beside the project's own
checkout so that the locked copy was there to compare, with an empty build
folder. It rebuilt the compact layout from the RTL (synthesis, floorplan to
routing, the ECO stage, GDS), built the power points and the hand-off
views, ran the sign-off command with its release bars in modes func and
shift at the slow, typical and fast corners, and then every own script. It
took 42 minutes of wall time on an otherwise idle machine.

The final DEF is byte for byte that of run 24 (sha256 5ab3e0ce...). The
ECO stage did what it did there:

.. code-block:: text

   eco: 9 ports need a buffer in front of their loads
   eco: round 1 added 39, resized 24, moved 0, removed 0 cells, 104 nets to route
   eco: 104 nets rerouted, router violations 0, antenna violations 0

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 117 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  bench        15 of 15 items passed, 154 s
   PASS  ir           2 of 2 items passed, 783 s
   PASS  drc          3 of 3 items passed, 835 s
   PASS  lvs          12 of 12 items passed, 900 s
   PASS  mutants      2 of 2 items passed, 1112 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hstx-compact: 31 passed; not applicable: frozen, levels, faults

The clone stood beside the project's checkout, so the lock check compared
the locked limits, testbench and design description, and passed. The
committed views equal the ones the run built. The goals include the
die-area bound of 3,816,000 um2 (3,814,298 um2), and the record check
compared the run's figures with run 24's. Setup is +0.729 ns at the slow
corner and hold +0.046 ns at the fast corner in mode func, +0.058 ns in
mode shift; the static drop is 0.036% on VDD and 0.034% on VSS. DRC ran
the kit's main rules (the release bars leave the extra rules out above
10,000 cells).

Own scripts
-----------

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

Every own script passed and ``make`` exited 0. The rules bench passed 22
of 22 runs, the scan shift 8 of 8 chains, and the clock check on the final
layout gave run 24's figures: clk 2.506 / 0.338 ns and fab_clk 2.060 /
0.353 ns of insertion and skew at the slow corner.

Before and after
----------------

Run 14 is release 1.0's release run; run 25 the compact derivative's.

=====================================  ======================  ======================
Figure                                 run 14 (release 1.0)    run 25 (compact)
=====================================  ======================  ======================
die area (um2)                         4,770,470               3,814,298 (-20.04%)
utilization (synthesized area)         53.06%                  66.64%
cells placed, sign-off (um2)           977,980                 972,749
setup WNS, func, slow (ns)             +0.861                  +0.729
hold WNS, func and shift, fast (ns)    +0.101, +0.101          +0.046, +0.058
clk insertion / skew, slow (ns)        2.282 / 0.356           2.506 / 0.338
fab_clk insertion / skew, slow (ns)    1.928 / 0.226           2.060 / 0.353
standard cells, full load (mW)         6.332                   6.484
idle, one carrier of full load         14.2%, 25.8%            13.6%, 25.3%
IR drop, VDD / VSS                     0.040% / 0.024%         0.036% / 0.034%
wire length (m)                        3.434                   3.447
worst gcell usage, fence sides,        100% (58 gcells at      94.4%
flow's global route                    100%)
the same, viewer's reroute             100% (113 gcells)       100% (73 gcells)
congested gcells, global route         0                       0
DRC violations                         0                       0
=====================================  ======================  ======================

Release 1.0's fence figures are of its unchanged layout, rebuilt by the
default build of commit 74fe7ad (run record of runs 22 to 24); the release
build only reports them.
