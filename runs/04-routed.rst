Run 04: the first routed layout
===============================

The placed database of run 03 went through the clock tree, global and
detailed routing, fill and stream-out (``make gds``, about a minute after
placement at eight threads). Figures are after extraction, in mode func, from
``build/flow/reports/10_summary.rpt`` and the clock check.

.. image:: routed.png
   :width: 640

==========================================  =============  =============
Figure                                      slow           fast
==========================================  =============  =============
worst setup slack                           +0.824 ns      +4.103 ns
setup TNS                                   0              0
worst hold slack                            +0.167 ns      +0.050 ns
clk insertion (latest sink)                 2.171 ns       0.944 ns
clk skew (flops and memories)               0.416 ns       0.158 ns
fab_clk insertion / skew                    1.401 / 0.152  0.614 / 0.061
==========================================  =============  =============

The router reported no violations and the antenna check none. Global route
overflowed no gcell. The cell area grew from 2,665,797 to 2,732,809 um2 (59%
of the core) with the tree, port buffers and hold repair.

The worst setup path is still the TTI memory read into its ``dout_q`` flops,
with the macro's 7.69 ns access at the slow corner:

.. code-block:: text

   u_tti0.u_ram/A_CLK       1.993   (clock arrival through its gate)
   u_tti0.u_ram/A_DOUT[58]  9.683   (7.691 access)
   u_tti0.dout_q[58]/D      9.683   slack +0.82 ns

The sign-off command's timing checks on this layout (``--only
slack,electrical``) first failed three shift-mode setup items at -21.7 ns on
9,889 endpoints, all starting at ``scan_en``. Its input delay is set on both
clocks, and the 9.3 ns bound on crossings caught the launch on one clock into
the other clock's flops. The constraints now exclude that launch in shift
mode, and the same checks pass 42 of 42 slack items and 19 of 19 electrical
items.

Not done on this run: the designed clock spine (a trial gave 3.16 ns of
insertion and 1.32 ns of skew, so the tree builder's own tree is used), DRC
and LVS decks, IR drop, power, and equivalence of the routed netlist.
