Run 19 and its sequel: the compact input pins
=============================================

Release 1.0's inputs reached cumulative antenna ratios of up to 193 of the
200 allowed inside the block (review row D1). In the compact outline most
input pins open into a fence, the 67 fabric pins into the slot of the
fabric fence and the clock, reset, strobe and some scan pins into the
sequencer's column, and their first gates lay 130 to 1,300 um away. The run
record of the compact input antennas gives the ratios before and after the
fix below.

Run 19: a diode at every input pin
----------------------------------

Commit 6adb51d, merged ahead of commit fe5c57a, puts an
``sg13g2_antennanp`` beside each of the 81 input pins after the first
global route (INPUT_DIODES). ``make gds VARIANT=compact THREADS=8`` of
commit fe5c57a routed with no violation, and every input then has a diode
within 30 um of its pin. But the layout was slower on sign-off's
parasitics, and the ECO stage had a slew miss to mend:

.. code-block:: text

   eco: signoff slow setup_wns 0.339 setup_tns 0.000 setup_ends 0 hold_wns 0.244 hold_tns 0.000 hold_ends 0 slew 1 cap 0 fanout 0
   eco: signoff fast setup_wns 4.249 setup_tns 0.000 setup_ends 0 hold_wns 0.074 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: round 1 added 16, resized 20, moved 2, removed 0 cells, 61 nets to route

The worst path ran from the sequencer's phase through the combiner's logic,
placed partly at the band's west end, back to the combiner's unit gate
beside the clock pins. The flow's own extraction read it at +0.724 ns.
The whole sign-off run of this layout (``make signoff VARIANT=compact
SIGNOFF_ARGS=--record``) passed every group up to LVS, IR drop and the RTL
check and was stopped then, because of the finding below.

The fabric inputs' buffers were the cause of both. ``buffer_ports`` puts
each buffer at its pin, and legalization moves it out of the fence that
the pin opens into, since it is no member of the fence's group. The
buffers of the slot's pins landed up to 660 um away, below the fence. A
build of commit 6adb51d at four threads also failed the liberty part of
``make handoff-check``: with the diode on its net, the pin wire of
``fab_data[54]`` ran 805 um, and the model and flat timing of that port
differed by 51.6 ps against the check's 50 ps.

Commit d0516e5: the buffers in the fence
----------------------------------------

The buffers of the inputs whose pins open into the fabric fence
(FENCED_PORT_BUFFERS) join its group and start beside their pins, so
legalization keeps them in the slot's top rows next to the diodes. 65 of
them joined (the other two fabric inputs are the clock and the reset, which
get no port buffer). At THREADS = 6 and at THREADS = 8 the layout came out
the same (final DEF sha256 73125cc9...):

===================================  ===============  ===============
Figure                               run 19           commit d0516e5
===================================  ===============  ===============
setup / hold, global route (ns)      +0.827 / +0.098  +0.868 / +0.098
setup, slow, sign-off parasitics     +0.339           +0.573
hold, fast, sign-off parasitics      +0.074           +0.061
misses the ECO stage mended          1 slew           none
clk insertion / skew, slow (ns)      2.406 / 0.340    2.452 / 0.492
router and antenna violations        0, 0             0, 0
fence sides at 100% (Metal2,         not run          4, 3 sides
Metal3)
===================================  ===============  ===============

The clk skew at the slow corner rose to 0.492 ns, under the 0.6 ns limit;
the latest sinks are u_tti3's read registers at the north-west corner. The
fence edge check still fails: Metal2 reaches 100% on 35 gcells of the south
side and Metal3 on 20 of the east side. Run 20 is the whole sign-off run of
this layout.
