Run 11: memory pin antennas and the whole sign-off run on the frozen outline
============================================================================

The first whole sign-off run on the frozen outline (RTL of commit 8f45071,
die and core fixed in ``config.mk``) passed every group but antenna, which
failed on two nets into the address pins of one TTI memory:

.. code-block:: text

   FAIL  antenna      u_tti3.u_ram/A_ADDR[2]  Metal2 ratio 209.64 (at most 200)
                      u_tti3.u_ram/A_ADDR[3]  Metal4 ratio 205.23 (at most 200)

The router's own antenna check found no violation on these nets. The
memory's LEF gives partial metal areas for its input pins on Metal2, which
sign-off adds to the wires and the router leaves out. A larger antenna
margin in the router (20% in place of 10%) changed nothing, because the
router never saw the pin metal. A diode beside every one of the 565 memory
signal inputs overflowed five gcells at the fabric fence's south edge in
global route.

The global-route stage now puts a diode beside each memory address and
control input (``A_ADDR``, ``A_MEN``, ``A_WEN``, ``A_REN``) whose net a gate
drives, 101 in all, and legalizes them before routing. Global route then
had no congested gcell, the router found no antenna violation, and sign-off
antenna passed.

The same run showed that ``make check-floorplan`` had failed since the
first-level clock gates moved beside the clock pins, because the u_in unit
gate counted as a u_in cell outside the fabric fence. The check now judges
the gates named by ``ROOT_GATES`` in the sequencer's fence instead.

Figures
-------

Layout and sign-off of commit c275b5e (the floorplan check's fix, 7cc4d0a,
changes neither), RTL of commit 8f45071, ``make signoff
SIGNOFF_ARGS=--record THREADS=8`` (about 60 minutes, DRC the longest at
2,925 s):

==========================================  =============  =============  =============
Figure                                      slow           typical        fast
==========================================  =============  =============  =============
setup slack, func (sign-off)                +0.978 ns      +3.750 ns      +4.313 ns
hold slack, func (sign-off)                 +0.330 ns      +0.191 ns      +0.095 ns
hold slack, shift (sign-off)                +0.330 ns      +0.191 ns      +0.101 ns
clk insertion / skew (own check)            2.215 / 0.343  1.432 / 0.217  0.971 / 0.144
fab_clk insertion / skew (own check)        1.934 / 0.304  1.239 / 0.209  0.833 / 0.132
==========================================  =============  =============  =============

The worst setup path is the read of ``u_tti3`` into its ``dout_q`` (A_DOUT[39]
to ``dout_q[39]``), the path that the floorplan places the registers for.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 112 s
   PASS  bench        15 of 15 items passed, 293 s
   PASS  slack        42 of 42 items passed, 304 s
   PASS  lvs          12 of 12 items passed, 1153 s
   PASS  mutants      2 of 2 items passed, 1659 s
   PASS  drc          3 of 3 items passed, 2925 s
   SIGNOFF PASS hstx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage was 99.72% of lines and 96.65% of branches. Mutants: 29 of 30 and
17 of 20 in control logic were caught. The survivors (17, 102, 104 and 109)
are a new draw, because the gating changes moved the expressions the draw is
taken from. Static IR drop was 0.025% on VDD and 0.022% on VSS with the
chip's 810 and 728 feed points.

The project's own checks after it:

=====================================  =======================================
Check                                  Result
=====================================  =======================================
scan shift, final netlist              8 of 8 chains, 256 bits each, 0 wrong
four-state reset (RTL)                 0 unknown, 54 valid samples
utilization (synthesized area)         53.06%
flops behind clock gates               99.53% (9,494 of 9,539, 380 gates)
=====================================  =======================================

Standard-cell power at the typical corner over the steady-state TTI
(``make power-points``):

=========================  =========  =================
point                      power      share
=========================  =========  =================
full load                  6.367 mW   100%
idle                       0.939 mW   14.7% (limit 15%)
one carrier, five 16QAM    1.664 mW   26.1% (limit 40%)
=========================  =========  =================

Idle rose from 13.6% on the layout of run 10 to 14.7% here. Of its
0.944 mW (memories included), 0.33 mW is the 26 leaf buffers of the root
clk tree. Besides the first-level gates in the southwest corner, the root
clock reaches the 14 synchronizer and reset-handshake flops of u_in in the
northwest corner and two gates of u_cmb (``u_cg_bound``,
``u_sum.u_cg_strobe``) near the middle of the band, so two long branches
toggle at idle.

Run 12 moved the two combiner gates to the clock pins. Its picture replaced
this run's in ``routed.png``.
