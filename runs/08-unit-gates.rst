Run 08: unit and carrier gates, and the third whole sign-off run
================================================================

Idle power was 60.4% and one-carrier power 64.7% of full load, against 15%
and 40%. The power report of run 06 showed why: the gated branches were
silent at idle, but all 320 leaf gates and 267 ungated flops hung on the
root tree, and its 171 buffers toggled every cycle (2.33 mW of 4.24 mW).

Every unit now has a unit gate on the root clock (u_in one on each clock)
and each combiner carrier a carrier gate. Each is enabled by the OR of the
enables below it, so every register sees exactly the edges that it saw
before. Registers that sat on the root clock moved behind gates that open
on their load condition or when their next value differs. The root clocks
then reached 84 flops and 36 gates. All bench runs and unit tests passed
unchanged (RTL commit 714531e).

The first layouts stopped at global route, each time on one vertical gcell
edge at the fabric fence's south edge, one track over its reduced capacity:

=====================================================  ================
global-route setting                                   gcells over
=====================================================  ================
0.2 on every layer, fabric density 0.58                1
0.2 on every layer, fabric density 0.56                1
0.65 on Metal2, 0.5 on Metal3, 0.15 above              1,419
0.2, with Metal4 (the upper vertical layer) at 0.15    0
=====================================================  ================

The last setting routed with no violations. Figures at commit ce01fbb, after
extraction:

==========================================  ============  ============
Figure                                      run 07        run 08
==========================================  ============  ============
setup slack, slow, func                     +0.822 ns     +0.790 ns
hold slack, fast, func                      +0.054 ns     +0.065 ns
clk insertion, slow                         2.16 ns       2.36 ns
clk skew, slow                              0.40 ns       0.44 ns
logic cells                                 30,514        31,358
flops behind clock gates                    97.2%         99.1%
==========================================  ============  ============

Power at the typical corner (``make power-points``), standard cells only:

==================================  ==============  ==============  ==============
window                              full load       idle            one carrier
==================================  ==============  ==============  ==============
whole run, run 06                   7.009 mW        4.235 (60.4%)   4.535 (64.7%)
whole run, run 08                   4.641 mW        1.482 (31.9%)   1.889 (40.7%)
first build slot to end, run 08     5.427 mW        1.482 (27.3%)   1.996 (36.8%)
==================================  ==============  ==============  ==============

The whole run had averaged over an idle lead-in before the first build, which
the plan's definition (a steady-state TTI with the next TTI's build) does not
contain, so the window was moved to the start of the first build slot. At
idle, 0.70 mW was still the root tree, which spanned the die to reach the 24
gates of the memory wrappers.

The whole sign-off run on this layout (``make signoff
SIGNOFF_ARGS=--record``, 50 minutes at eight threads, DRC the longest at
2,980 s) ended with SIGNOFF PASS, 29 groups passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS hstx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks after it passed (scan shift through all eight chains, the
four-state reset run, utilization 53.12% and 99.12% of flops gated). The idle
power share stayed a listed miss.
