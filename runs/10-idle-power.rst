Run 10: idle power under its limit
==================================

After run 08, idle power was 27.3% of full load. Its power report named the
parts that still ran at idle: the root clk tree (0.70 mW), which reached
the 24 gates of the memory wrappers along both strips, and the clock pins of
the 84 flops left on the root clocks (0.42 mW), 28 of them the combiner's
cycle ring.

The changes, each tried on a layout before the next:

- Memory gates. Four first-level gates on clk, one above each TTI set, one
  above the staging memory and one above the window, each enabled by the OR
  of its wrappers' gate enables (RTL).
- Cycle ring. ``u_cmb.ring`` equals ``1 << seq_phase`` in every cycle once
  the timing is set, and 1 before, so it is decoded from the sequencer's
  phase in place of 28 flops (RTL).
- Steady-state window. The three power cases run two TTIs, and each is
  averaged over the first, which is on air while the second is built, as the
  plan defines the operating points (bench and vectors).
- Gates beside the clock pins. The unit, carrier and memory gates of clk
  join the sequencer's fence in the southwest corner, so that the tree that
  runs at idle stays there and each long branch runs only while its gate is
  open (floorplan). Global route then overflowed one gcell edge at the
  fabric fence's south edge, which a 15 um strip of 35% density just outside
  that edge cured.
- Last root registers. The reset handshake's request registers, the sample
  strobes, the boundary carrier and the strobe check moved behind gates
  that open when they can change (RTL). The root clocks now reach 45 flops.

Standard-cell power at the typical corner over the steady-state TTI:

=======================================  =========  ==============  ==============
layout                                   full load  idle            one carrier
=======================================  =========  ==============  ==============
memory gates, decoded ring               6.270 mW   1.042 (16.6%)   1.709 (27.3%)
and gates beside the clock pins          6.383 mW   0.977 (15.3%)   1.690 (26.5%)
and the last root registers gated        6.278 mW   0.851 (13.6%)   1.583 (25.2%)
=======================================  =========  ==============  ==============

Full load is higher than in run 08 because the window now holds one TTI on
air and the next TTI's build together. The last layout, after extraction:

==========================================  =============  =============
Figure                                      slow           fast
==========================================  =============  =============
setup slack, func                           +0.798 ns      +4.093 ns
hold slack, func                            +0.180 ns      +0.079 ns
hold slack, shift                           +0.260 ns      +0.079 ns
clk insertion / skew                        2.195 / 0.295  0.968 / 0.133
fab_clk insertion / skew                    1.891 / 0.316  0.814 / 0.137
==========================================  =============  =============

Router and antenna violations were zero. A trial with the tree's buffers
limited to sg13g2_buf_8 (to cut their internal power) raised the clk
insertion to 2.715 ns at the slow corner, over the 2.7 ns limit, and was
dropped.

The idle margin is small (13.6% against 15%). What still runs at idle is the
root tree from the clock pins to the first-level gates (about 0.5 mW), the
36 synchronizer stages and the reset synchronizers, and the phase counter.
