Runs 26 and 27: release 1.1 again under sign-off 1.6d, and port buffers beside far-reaching inputs
===================================================================================================

Run 26
------

Run 26 is ``make signoff VARIANT=compact SIGNOFF_ARGS=--release THREADS=8``
from a clean clone of commit 996fd75 (release 1.1 and a README commit after
it), beside the project's checkout, with an empty build folder. The machine's
sign-off command had meanwhile become version 1.6d. The run rebuilt the
compact layout from the RTL, whose final DEF was again run 24's byte for
byte (sha256 5ab3e0ce...), and ended with the same verdict as run 25:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 197 s
   PASS  lvs          12 of 12 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 1100 s
   PASS  mutants      2 of 2 items passed, 1392 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS hstx-compact: 31 passed; not applicable: frozen, levels, faults

The lock check compared 7 locked files (0 missing or changed), and every
own script passed (``make`` exit status 0) in 51 minutes beside other runs.

Far-reaching inputs
-------------------

On that layout eight inputs stood over 100 of 200 inside the block in the
input antenna table, protected only by the diodes at their pins:

.. code-block:: text

   input          pin       ratio  peak    gate    diode_um  joined  result
   scan_in[7]     Metal3    903.3  Metal4  Metal4       9.7  Metal3  ok
   scan_in[2]     Metal3    536.8  Metal5  Metal5      13.0  Metal3  ok
   scan_in[6]     Metal3    405.7  Metal4  Metal4      11.2  Metal3  ok
   tm_frame       Metal2    296.3  Metal4  Metal4      11.2  Metal2  ok
   fab_data[6]    Metal2    257.8  Metal4  Metal4      19.2  Metal3  ok
   tm_tti         Metal2    216.3  Metal4  Metal4      11.2  Metal2  ok
   fab_data[16]   Metal4    173.5  Metal4  Metal4      16.0  Metal4  ok
   fab_data[20]   Metal4    166.0  Metal4  Metal4      16.6  Metal4  ok

Every input met a buffer first, but placement and repair had put those
buffers near their loads. Measured centre to centre along both axes on the
final layout, the first loads of ``scan_in[7]``, ``scan_in[2]``,
``scan_in[5]``, ``rst_n``, ``scan_in[6]``, ``tm_tti``, ``tm_frame`` and
``fab_data[6]`` lay 412 to 820 um from their pins, ``fab_data[16]`` and
``fab_data[20]`` 275 and 147 um, and every other input's but the two clocks' within 97 um. The
ratio follows the wire: the table's next entry after the eight is
``scan_in[5]`` at 93.8, 452 um from its pin, with most of its wire on
Metal5.

Commit c0a8965 lets the ECO stage put a port buffer beside the pin of an
input whose loads lie farther than ``ECO_PORT_REACH`` (120 um in the
compact build), in the pin's fence (review row E5, flow notes, ECO). An
earlier trial had held every input's port buffer beside its pin from the
clock tree stage on, which changed the placement and stopped the global
route stage (run record of the compact input antennas). In the ECO stage
the buffers come after routing, so the global route stays run 24's.

Trials on run 24's layout
~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial is ``make gds VARIANT=compact THREADS=8`` from a copy of run
24's build, so that every layout stage ran again. Up to the ECO stage the
layout was run 24's (global-route DEF sha256 faf290e4... in both).

- Trial 1 put the new buffers at their pins without a fence. The strobe,
  reset and scan pins open into the sequencer's column, which is a fence,
  and legalization kept the buffers out of it: they landed at y = 389 to
  412 um, 370 um from their pins, so the next round counted them as far
  again. After three rounds five inputs still needed a buffer.
- Trial 2, with the buffer joining the nearest fence within two halos of
  its pin (``pin_spot``, which the input diodes now share), mended all in
  one round:

.. code-block:: text

   eco: 19 ports need a buffer in front of their loads
   eco: port rst_n needs a buffer; rst_n_eco_port16922 put in front of 1 loads in sequencer_fence
   eco: port scan_in[2] needs a buffer; scan_in_2__eco_port16923 put in front of 1 loads
   eco: port tm_frame needs a buffer; tm_frame_eco_port16927 put in front of 1 loads in sequencer_fence
   eco: round 1 added 45, resized 24, moved 2, removed 0 cells, 119 nets to route
   eco: round1 slow setup_wns 0.728 setup_tns 0.000 setup_ends 0 hold_wns 0.170 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: round1 fast setup_wns 4.125 setup_tns 0.000 setup_ends 0 hold_wns 0.058 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: 119 nets rerouted, router violations 0, antenna violations 0

Of the 19 ports, nine are the fabric inputs that hold repair had put on a
delay cell (review row E3), as in run 24, and ten are the far-reaching
ones: seven in the southwest corner and ``fab_data[6]``, ``[16]`` and
``[20]``, whose buffers stand in the slot. The trial took 2 minutes 48
seconds to GDS.

The default build of commit c0a8965 (``make gds THREADS=8`` in a clean
worktree, 3 minutes 31 seconds) gave run 14's final DEF byte for byte
(sha256 104b4985...), since the release build sets none of this.

Run 27
------

Run 27 is ``make signoff VARIANT=compact SIGNOFF_ARGS=--record THREADS=8``
in a worktree of commit c0a8965 whose build held trial 2's layout. Sign-off
passed every check but the committed views, whose LEF pin antenna figures
and Liberty arcs now differ, and wrote the record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 188 s
   PASS  slack        42 of 42 items passed, 196 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  lvs          12 of 12 items passed, 1123 s
   PASS  drc          3 of 3 items passed, 2392 s
   SIGNOFF FAIL hstx-compact (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

The views were then copied from the run's hand-off folder (``make
handoff-views VARIANT=compact``) and committed with the record. Against run
24's sign-off figures:

=====================================  ===============  ===============
figure                                 run 24           run 27
=====================================  ===============  ===============
setup WNS, func, slow (ns)             +0.729           +0.727
hold WNS, func, fast (ns)              +0.046           +0.047
hold WNS, shift, fast (ns)             +0.058           +0.058
cells placed (um2)                     972,749          972,854
wire length (m)                        3.4470           3.4467
static drop, VDD / VSS                 0.036% / 0.034%  0.036% / 0.034%
standard cells, full load (mW)         6.484            6.484
idle, one carrier of full load         13.6%, 25.3%     13.6%, 25.3%
clk insertion / skew, slow (ns)        2.506 / 0.338    2.506 / 0.338
fab_clk insertion / skew, slow (ns)    2.060 / 0.353    2.060 / 0.353
worst input antenna ratio, of 200      903.3            55.4 (``clk``)
=====================================  ===============  ===============

Every own script passed. The input antenna table's worst is now ``clk``,
a clock port that the ECO stage leaves to the tree, at 55.4; the strobe,
reset and scan inputs stand at 10.3 to 38.3, and the three fabric inputs at
32.6 to 36.8:

.. code-block:: text

   input-antennas: 81 inputs of build/compact/flow/final/hstx.def, worst 55.4 of 200 (clk), 80 with a diode at the pin (within 30 um, joined no later than the first gate)
   input-antennas: PASS
   edge-usage: every side under 100% on every layer

The global route is run 24's, so the fence edge tables are too. The check
now also prints the worst mean usage of each direction's two layers: in the
flow's route 90.0% at worst (Metal2 and Metal4 on the south side), and in
the viewer's reroute 80.0% at worst, where that router has Metal2 or Metal3
at 100% on 73 gcells while Metal4 and Metal5 beside them stand at 67% or
less. The run took 63 minutes beside run 26.
