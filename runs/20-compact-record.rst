Run 20: the compact layout signed off for the record
====================================================

Run 20 is ``make signoff VARIANT=compact SIGNOFF_ARGS=--record THREADS=8``
in a clean worktree of commit 0bd2d11, whose layout (final DEF sha256
73125cc9...) has the diodes at every input pin and the fabric inputs'
buffers in the fence. It rebuilt the layout from synthesis, built the power
points and the views, and ran the sign-off command in full, the kit's extra
DRC rules included, beside other runs on the machine.

The views it built were committed in ``views/compact`` from its hand-off
folder. The record was written by two sign-off runs on the same layout
limited to the recorded checks (``--only bench,size,placement,routing,
slack,exceptions,power,goals`` and ``--only constrained``, each with
``--record``), since the whole run could not pass its rebuilt check before
the views were committed:

.. code-block:: text

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... setup_slack_ns=0.57336 hold_slack_ns=0.06134 exceptions=12 excepted_endpoints=182 ...
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=58631

Power shares
------------

``make power-points`` gave 6.578 mW of standard-cell power at full load,
0.891 mW at idle (13.5%) and 1.672 mW for one carrier (25.4%). ``make
power-share VARIANT=compact`` splits them:

================================  ==============  ==============  ==============
group                             full load       idle            one carrier
================================  ==============  ==============  ==============
clock tree, root to first gates   0.386 (5.9%)    0.386 (43.3%)   0.386 (23.1%)
first-level clock gates (15)      0.044           0.029           0.034
clock tree below them and the     1.413           0.038           0.303
lower gates
flops                             2.783           0.256 (28.7%)   0.544
other logic                       1.954           0.182 (20.4%)   0.405
================================  ==============  ==============  ==============

Figures in mW, leakage included. What still runs at idle is the root tree
from the clock pins to the first-level gates beside them, the same 0.386 mW
at every operating point, the 45 flops on the root clocks and the flops
whose gates open at idle (u_in 0.142 mW, the sequencer 0.047 mW, the
combiner 0.046 mW), and 0.182 mW of logic, 0.083 mW of it repair buffers at
the top level and 0.055 mW in the combiner. Release 1.0's idle figure rose
from 13.8% to 14.2% between runs 12 and 14 with two changes made together;
this split was not made on those layouts, so the two causes stay unmeasured
apart there.

Cell libraries
--------------

``make lib-compare VARIANT=compact`` on this layout, with sign-off's
parasitics, in ns:

============  =========  ========  ======  ========  ========  ======
scene         setup,     setup,    diff    hold,     hold,     diff
              kit        platform          kit       platform
============  =========  ========  ======  ========  ========  ======
slow          +0.408     +0.573    -0.165  +0.202    +0.270    -0.068
fast          +4.085     +4.169    -0.084  +0.017    +0.061    -0.044
slow_shift    +21.319    +21.459   -0.140  +0.202    +0.270    -0.068
fast_shift    +26.343    +26.423   -0.080  +0.036    +0.077    -0.041
============  =========  ========  ======  ========  ========  ======

The kit's newer cell Liberty reads every scene slower, and the layout meets
both.

Sign-off
--------

The whole run (DRC with the kit's extra rules, 2,410 s of its wall time)
failed only its rebuilt check, since the views it holds to were committed
after it, and wrote the same 21 figures as the two limited runs:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/compact/hstx.lef
   PASS  slack        42 of 42 items passed, 218 s
   PASS  lvs          12 of 12 items passed, 964 s
   PASS  ir           2 of 2 items passed, 989 s
           note: static, with ideal supplies: VDD at the 648 points of power.sources; VSS at the 567 points of power.sources
   PASS  mutants      2 of 2 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 2410 s
           note: density was not checked
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hstx-compact (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record

Static drop was 0.561 mV (0.047%) on VDD and 0.518 mV (0.043%) on VSS at
the workload's power. This is the only run of the final compact layout
with the kit's extra DRC rules; release runs leave them out at this size.
