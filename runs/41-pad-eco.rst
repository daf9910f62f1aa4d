Run 41: release 1.4's ECO on release 1.3's routed layout
========================================================

Run 41 is ``make VARIANT=pad pad-eco THREADS=8`` in the main checkout at
commit c071ceb, after the plan's review (design review, rows P1 to P12),
with release 1.3's build in place (final DEF sha256 48333323...). Its first
call stopped at the stage's own start check: the DEF that the stage writes
from its start database carries a first line naming the tool, which release
1.3's final DEF lacks. The check now leaves that line out (commit 3fd5b59),
and the second call passed. Later calls after edits of the flow gave the
same final DEF, sha256 4e27747c..., at 8, 4 and 2 threads.

The equivalence checker then found no answer for that layout within its
300 s budget: the flag gate's enable differed from the new RTL's, and the
checker did not relate the two. Its diagnosis named the xnor that compares
flag 1's next value with the flag (``u_in._0789_``) as a pin whose move
would mend all. The patch now moves that pin to the mux output too
(commit c6824a7), so every endpoint equals the new synthesis. The stage
then gave final DEF d803eb09... with the same 16 nets rerouted, and the
checker proved it equal to the patched RTL in 9 s. The figures below are of
that second form, the first form's where marked.

Logic and spares
----------------

``make pad-derive`` names the two endpoints that the new synthesis changes,
``u_in.flags_q[1]`` D and ``u_in.u_cg_flags`` GATE, with an 18-cell patch
that is not used. ``make pad-prove`` proves the three-spare patch of
``eco/pad/spares.txt`` instead:

.. code-block:: text

   endpoints 31951, 31951 proved equal
   eco-prove: PASS

The first form gave "31950 proved equal", the flag gate's enable different
and the four flag registers' next states proved.

With bit 59 read for bit 60 (``make pad-prove-trial``) the flag's D pin and
its next state are not proved, and the proof fails. The finder took the
whole patch from cluster 18:

.. code-block:: text

   spare-find: cluster 18 holds the whole change, longest leg 197 um
   sg13g2_nand3_1  spare_18_k14  18  327.0  124  0.19
   sg13g2_nor3_1   spare_18_k15  18  233.1  118  0.18
   sg13g2_mux2_1   spare_18_k17  18  543.2  197  0.30

The stage
---------

.. code-block:: text

   pad-eco: the start database is release 1.3's (4833332331335c25...)
   pad-eco: 16 nets touched
   pad-eco: global route overflow at 0 gcells
   pad-eco: 0 cells changed, 16 nets with other wires (0 not touched), 0 clock nets moved, router violations 0, antenna violations 0
   pad-eco: slew, load and fanout violations 0 before, 0 after
   pad-eco: through spare_18_k17/X max slow slack 1.342
   pad-eco: through spare_18_k17/X min fast slack 0.417
   pad-eco: PASS

==========  =========================  ========================
scene       setup before / after (ns)  hold before / after (ns)
==========  =========================  ========================
slow        +0.862 / +0.862            +0.176 / +0.176
typ         +3.486 / +3.486            +0.103 / +0.103
fast        +4.096 / +4.096            +0.060 / +0.060
slow_shift  +22.906 / +22.906          +0.177 / +0.177
typ_shift   +25.383 / +25.383          +0.103 / +0.103
fast_shift  +26.835 / +26.835          +0.060 / +0.060
==========  =========================  ========================

These are the stage's own figures, from the router's extraction; sign-off
extracts and times the layout again. The paths through the nand3 and nor3
have 5.850 ns of setup slack at the slow corner and 0.548 ns of hold at the
fast one. The mux's output now also reaches the flag gate's enable, so its
paths keep 1.342 ns (4.266 ns in the first form) and 0.417 ns. The 16
touched nets are the only ones whose wires differ. The head-bit nets grew
by 88 to 126 um each (net2516 from 1,124 to 1,236 um), the flag's old D net
from 15 to 187 um and its Q net from 114 to 284 um, and the six hold nets
of cluster 18 shrank or stayed.

Frozen layers and masks
-----------------------

With Metal1 in the frozen layers, sign-off's frozen check failed on the new
Via1s of the first form, as it had on the metal-only trial of release 1.3 (3 there):

.. code-block:: text

   FAIL  frozen       10 of 11 items passed, 50 s
           fail layer/Metal1: 9 changes: _0819_ (Via1_YY new at 199.2 924.42), _0822_ (Via1_YY new at 390.24 958.02), ...

The mask comparison of release 1.3's GDS and the first form's (``make
mask-compare VARIANT=pad``, 244 s) finds eight layers changed, Metal1 and
everything below it unchanged, and no cell moved:

.. code-block:: text

   Metal2.drawing   10/0   435   44.5656
   Via1.drawing     19/0    34    0.4757
   Via2.drawing     29/0   182    4.2807
   Metal3.drawing   30/0   453  279.5554
   Via3.drawing     49/0    76    2.7436
   Metal4.drawing   50/0   226  205.4272
   Via4.drawing     66/0    68    2.4548
   Metal5.drawing   67/0   180  582.7720
   verdict PASS (8 layers differ, every one allowed)

So sign-off's frozen layers are TopVia1 to TopMetal2, and Metal1 is held by
the mask comparison (specification, Release 1.4, Sign-off configuration).
The frozen check then passes 10 of 10 with cells added, removed, resized and
moved at 0 and 16 nets rerouted.

Trials and checks on the result
-------------------------------

- ``make pad-eco-trial``: a spare moved by one site stops the stage ("1
  cells were added, removed, moved or resized: spare_18_k14"), and the flag
  register's clock leaf stripped of its wire after routing stops it ("the
  router moved the wires of 1 clock nets"). A first form of the clock trial
  routed that leaf again with the change, and the router laid it exactly as
  before, so the stage passed and the trial failed. A first form of the move
  trial stopped at extraction on the overlap before the judgement, which
  now comes first.
- ``make pad-wires``: 16 nets differ on their whole DEF text, no clock net.
  With one clock wire moved by a track it fails (``make pad-wires-trial``).
- ``make spare-check``: 3 spares used, each with what it serves, reach
  177.7 um to complete or used clusters, nand3, nor3 and mux2 at 253, 255
  and 255 um kind by kind. The planted faults are caught, 8 of 8.
- ``make mask-compare-trial``: a copy with ``_4000_`` moved by one site
  fails on Activ, GatPoly, Cont, Metal1, Metal1.pin and pSD with the cell
  named.
- The scan shift (8 of 8 chains) and the four-state reset run pass on the
  first form's netlist.
- ``make pad-equiv``: the checker proves the second form's final netlist,
  spares included, equal to the patched RTL (exit 0, 9 s).

Not run here: the whole sign-off, the power points, the views and the
patched bench with its pad run. They belong to the release run.
