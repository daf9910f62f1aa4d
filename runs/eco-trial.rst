ECO trial: the run-12 layout against a tighter target
=====================================================

The run-12 layout has no miss at sign-off, so the ECO stage finds nothing
to change there. To see it repair something, the trial timed the same routed
layout and sign-off's parasitics of it against a scratch copy of the SDC
with clk at 7.4 ns instead of 9.3 ns and a hold uncertainty of 0.17 ns
instead of 0.05 ns on clk (``make eco-trial THREADS=4``, which writes only
to ``build/eco-trial``). Setup then misses at 460 endpoints at the slow
corner in mode func, and hold at 80 endpoints in mode func and 96 in mode
shift at the fast corner.

Of the 460 setup endpoints, 363 are memory reads into ``dout_q`` registers,
and 360 of those have no cell between the macro pin and the register. The
read data leaves a TTI memory 7.27 to 7.41 ns after its clock, so no repair
reaches them at 7.4 ns. The stage sets them aside and repairs the other 97.

The stage took 44 s of wall time at 4 threads in three rounds (15, 10 and
10 s): 1,906 cells added (681 ``buf_1``, 218 ``buf_2``, 13 larger buffers,
404 inverters, 590 delay cells), 943 resized, 8 moved, none removed, and
4,961 nets routed again, with no router or antenna violation. In the second
round the hold repair took on 518 endpoints in mode func and 663 in mode
shift under the 0.015 ns guard, in the third 3 and 3.

Before and after
----------------

Sign-off's own figures (``signoff run signoff/hstx.toml --only
slack,electrical``, and also ``routing,antenna,placement`` after), run in a
scratch copy of the project with the trial SDC as ``constraints/hstx.sdc``
and the DEF before or after the stage as ``build/flow/final/hstx.def``:

=================================  ====================  ====================
Figure (sign-off)                  before                after
=================================  ====================  ====================
setup, func, slow: WNS / TNS       -0.965 / -329.4 ns    -0.965 / -311.1 ns
setup, func, slow: endpoints       460 of 20,008         374 of 20,008
setup, func, fast                  +2.486 ns             +2.486 ns
setup, shift, slow                 +23.156 ns            +23.042 ns
hold, func, fast: WNS / TNS        -0.030 / -0.479 ns    +0.009 / 0
hold, func, fast: endpoints        80 of 19,987          0
hold, shift, fast: WNS / TNS       -0.022 / -0.525 ns    +0.009 / 0
hold, shift, fast: endpoints       96 of 19,448          0
hold, func and shift, slow         +0.183 ns             +0.197, +0.218 ns
slew, capacitance, fanout          19 of 19 pass         19 of 19 pass
routing, antenna, placement        not run               pass
=================================  ====================  ====================

The stage's own view of the same change, from its log:

.. code-block:: text

   eco: slow setup wns -0.965 to -0.965, tns -329.728 to -311.300, failing 460 to 372; hold wns 0.183 to 0.193, tns 0.000 to 0.000, failing 0 to 0
   eco: fast setup wns 2.501 to 2.501, tns 0.000 to 0.000, failing 0 to 0; hold wns -0.030 to 0.015, tns -0.473 to 0.000, failing 80 to 0
   eco: slow_shift setup wns 23.163 to 23.062, tns 0.000 to 0.000, failing 0 to 0; hold wns 0.183 to 0.220, tns 0.000 to 0.000, failing 0 to 0
   eco: fast_shift setup wns 27.171 to 27.117, tns 0.000 to 0.000, failing 0 to 0; hold wns -0.022 to 0.015, tns -0.519 to 0.000, failing 96 to 0

Of the 372 setup endpoints that still fail in the stage's view, 363 are the
memory reads and 9 are logic, from -0.004 to -0.051 ns, and the clock gate
enable of ``u_sel.u_cg_unit`` at -0.508 ns. Sign-off counts 374.

What the trial changed in the stage
-----------------------------------

Earlier versions of the stage on the same trial showed four faults, each
mended before the run above:

- With the memory reads in view, setup repair changed no cell and the 97
  logic endpoints stayed. With them set aside, it left 9.
- A hold margin of 0.05 ns on all endpoints padded 4,792 of them with 6,016
  buffers. Repairing only the endpoints that miss took 99 in the first
  round.
- Every net of a cell whose pins changed was routed again, clock nets too,
  830 of them. Only the nets of changed pins now go, 16 clock nets here,
  all of resized registers.
- Timing after a round on the stage's own extraction of the whole layout
  moved fast clock arrivals by up to 40 ps against sign-off's and showed 31
  new hold misses. The untouched nets now keep sign-off's parasitics. Even
  so, sign-off still found 11 hold misses down to -0.005 ns where the stage
  saw none, which is why a slack under 0.015 ns counts as a miss after a
  round.

Slew trial
----------

The same stage on a copy of the real SDC with ``set_max_transition 0.33
[current_design]`` appended, run from a scratch makefile that was not kept,
found 18,915 pins over the limit at the slow corner and 367 at the fast
one. After three rounds 142 remained at the slow corner: 68 inputs of
buffers that the repair had put along long nets, whose first wire stayed
too long for its driver (``u_rd._2191_``, an ``a22oi_1``, drives 212 um of
wire to the first of them), 61 fabric input ports driven by the SDC's
``buf_2``, and 13 others. Sign-off was not run on that layout.

The real layout
---------------

On the run-12 layout and the real SDC the stage found nothing to change:

.. code-block:: text

   eco: signoff slow setup_wns 0.935 setup_tns 0.000 setup_ends 0 hold_wns 0.303 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: signoff fast setup_wns 4.279 setup_tns 0.000 setup_ends 0 hold_wns 0.090 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: no setup, hold, slew, capacitance or fanout miss in any scene, the routed layout passes unchanged

Its ``build/flow/final/hstx.def`` and ``hstx.v`` equal those of run 12 byte
for byte, after stages 7 to 10 had run again at 4 threads where run 12 had
8. Sign-off on it (``--only slack,electrical``) gave +0.935483 ns of setup
and +0.089734 ns of hold, run 12's figures, with 42 of 42 slack and 19 of
19 electrical items passed.

Not checked
-----------

- Sign-off's other groups (drc, lvs, equiv, gatesim, power, ir) were not
  run on the trial layout, nor the equivalence check of its netlist.
- The whole sign-off was not run on the layout that the stage passed
  through. Its DEF is run 12's, which passed it.
- The slew trial's result was judged by the stage alone.
