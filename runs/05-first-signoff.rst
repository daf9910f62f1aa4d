Run 05: the first whole sign-off run
====================================

The sign-off command ran whole on the routed layout of run 04 (``signoff run
signoff/hstx.toml``, six to eight cores, 58 minutes, most of it DRC and the
RTL comparison). It judged 30 groups in both modes at the slow, typical and
fast corners. Its verdict was SIGNOFF FAIL, with six groups failed:

.. code-block:: text

   FAIL  crossings    2 of 4 items passed    1062 crossings with no [[crossing]] entry
   FAIL  constrained  18 of 19 items passed  crossings/shift: clk to fab_clk: no bound ... /SCE
   FAIL  exceptions   2 of 3 items passed    2 of 13 exceptions match no path in any mode
   FAIL  equiv        4 of 6 items passed    8 of 48 outputs differ ... scan_out[0] ...
   FAIL  rtl          3 of 6 items passed    15 of 48 outputs differ from the RTL ...
   ERROR record       0 of 1 items passed    (no runs/signoff.csv yet)
   PASS  drc          3 of 3 items passed    drc_violations 0
   PASS  lvs          12 of 12 items passed

Causes and fixes:

- Crossings. The configuration listed none. Every crossing is now listed:
  the reset synchronizers (scheme reset, func), the error flags, the FIFO's
  Gray pointers and the reset handshake (synchroniser), the FIFO entries
  into the head register (qualified), and the resets in shift mode, which
  bypass their synchronizers (other).
- Constrained and exceptions. In shift mode the scan controls had an input
  delay on both clocks, so their launch on one clock into the other clock's
  flops was held to the 9.3 ns crossing bound. Two false paths cut that
  launch but matched no path in the command's own search. Shift mode now
  takes both clock pins as the tester's one shift clock, with scan_en held
  high, so it has no crossing at all.
- Equiv and rtl. The scan flops and chains, which the RTL lacks, were not
  listed. They are now under [[inserted]], with scan_en held at 0.

The groups were run again with those changes (``--only`` runs on the same
layout): crossings 7 of 7, constrained 19 of 19, exceptions 3 of 3, equiv 6
of 6 and rtl 7 of 7 passed. Slack then failed hold in shift mode, which the
one-clock view of shift mode brings out:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.23394 ns (at least 0),
     u_in.u_fifo.wr_gray_q[4] to u_in.u_fifo.g_sync[4].u_wr_sync.stage1_q/D;
     44 of 19445 endpoints miss, by 5.597 ns in all

These are paths between the fab_clk and clk flops, whose trees differ by
about 0.8 ns, and the flow repairs hold in func mode only. They stand in
``signoff/pending``.

Figures of the run (report.json):

==============================  ==================
figure                          value
==============================  ==================
setup slack, func, slow         +0.857 ns
hold slack, func, fast          +0.055 ns
clock latency / skew (regs)     1.98 ns / 0.36 ns
logic cells                     30,514
core                            2,734.08 x 1,704.78 um
die                             2,754.39 x 1,728.99 um
utilization after routing       58.6%
wire length                     3.65 m, Metal2 to Metal5
DRC / router violations         0 / 0
lines / branches covered        99.7% / 98.9%
mutants caught (all / control)  90% / 90%
power, workload, typical        7.49 mW (clock 3.23 mW)
IR drop                         0.03% (every TopMetal1 strap fed)
==============================  ==================

Not judged yet: IR drop with the chip's real feed points (the run feeds
every strap, which shows little), the project's own three-point power figures, and
hold in shift mode.

Second whole run (run 06)
-------------------------

With those changes the whole run was repeated with ``--record`` on the same
layout. It ended with SIGNOFF OPEN: 28 groups passed, and slack failed only
its three shift-mode hold items, which the pending list names. DRC again
had no violation. The figures went to ``runs/signoff.csv``.

The three power points were then taken with the sign-off command's power
check on the idle and one-carrier runs (``make power-points``):

================================  ========  ===============
operating point                   mW        share of full
================================  ========  ===============
full load (workload run)          7.009     100%
idle                              4.235     60.4% (limit 15%)
one carrier, five 16QAM codes     4.535     64.7% (limit 40%)
================================  ========  ===============

Clock power is 2.85 mW of the idle figure: the tree up to the 320 leaf
clock gates runs whatever the load. Both misses stand in the pending list.
