Run 12: the last root branches and the whole sign-off run
=========================================================

Run 11 met the idle limit with 14.7% of full load against 15%. Its power
report put 0.33 mW of the idle 0.944 mW in 26 leaf buffers of the root clk
tree. Besides the first-level gates at the clock pins, the root clock still
ran to two combiner gates near the middle of the band (``u_cg_bound`` and
``u_sum.u_cg_strobe``, at about x = 1,500 um) and to u_in's synchronizers
and reset request gate in the northwest corner. The tree builder balanced
both long branches against the gated subtrees, and they toggled in every
cycle.

The two combiner gates joined the others in ``ROOT_GATES``, so they are
placed beside the clock pins and their branches run only while they are
open. u_in's synchronizers need a root branch in any case, so its request
gate stays beside them. The first layout with this change overflowed four
gcells at the fabric fence's south edge (x = 770 to 864 um, y = 1,166 to
1,181 um), one track each on the vertical layers, where u_in's table outputs
cross into the band. The low-density strip under that edge went from 15 to
25 um, and global route then had no congested gcell.

The bench changed beside it: the errors run now lets carrier 2's late
bursts start 400 cycles before the switch point, so that the ratematch
build is aborted with words in selection (the condition of mutant 104).

Figures
-------

Layout and sign-off of commit 8257038 with the bench of commit f7bfb0e
(``make signoff SIGNOFF_ARGS=--record THREADS=8``, about 55 minutes, DRC the
longest at 2,556 s), RTL of commit 8f45071:

==========================================  =============  =============
Figure                                      run 11         run 12
==========================================  =============  =============
setup slack, func, slow (sign-off)          +0.978 ns      +0.935 ns
hold slack, func, fast (sign-off)           +0.095 ns      +0.090 ns
hold slack, shift, fast (sign-off)          +0.101 ns      +0.098 ns
clk insertion / skew, slow (own check)      2.215 / 0.343  2.286 / 0.334
fab_clk insertion / skew, slow              1.934 / 0.304  1.898 / 0.199
root clk leaf buffers toggling at idle      26, 0.33 mW    14, 0.16 mW
full load, standard cells, typical          6.367 mW       6.286 mW
idle                                        0.939 (14.7%)  0.869 (13.8%)
one carrier, five 16QAM codes               1.664 (26.1%)  1.590 (25.3%)
==========================================  =============  =============

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 75 s
   PASS  bench        15 of 15 items passed, 178 s
   PASS  slack        42 of 42 items passed, 188 s
   PASS  lvs          12 of 12 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 2556 s
   SIGNOFF PASS hstx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage stayed at 99.72% of lines and 96.65% of branches, and the mutants
at 29 of 30 and 17 of 20, with the same four survivors. The worst setup
path is again a TTI memory read into its ``dout_q`` (``u_tti0``, A_DOUT[25]).
Static IR drop was 0.022% on VDD and 0.026% on VSS. The project's own checks passed:
8 of 8 chains shifted with no wrong bit, no control output unknown after
reset, utilization 53.06% and 99.53% of flops behind clock gates.

The fabric fence's south edge has now overflowed by a track or two after
three unrelated changes, each time cured by lower density beside it. It
stays the place to watch when anything near u_in moves.

.. image:: routed.png
   :width: 640
