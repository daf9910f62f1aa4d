Hand-off views of the run 12 layout
===================================

Until now the chip got only the GDS of ``hstx``. The other views
of the signed-off layout of run 12 were built with ``make handoff`` and loaded
once as the chip would with ``make handoff-check``, both at commit 9a1a1a6
with two threads (four for the router's short session). The layout is the
final database, DEF and netlist of run 12 (DEF sha256 bd468d64a914), and
the parasitics and power come from its whole sign-off run and its three
power runs, all copied unchanged from the run's build folder.

The whole sign-off run compares the committed views with the built ones, so
the views must exist before it. ``make handoff`` therefore takes its SPEF
from sign-off's parasitics group run alone (3 min 11 s on two threads),
whose three SPEF equalled the whole run's byte for byte but for the date.
Built that way at commit a641657 with that change, the views were the same.

What was built
--------------

``make handoff`` took 30 s and wrote 22 files to ``build/handoff``:

==========================  ===================  ==============================
File                        Bytes                Corner
==========================  ===================  ==============================
hstx.gds                    76,119,226           all
hstx.lef                    122,799              all
hstx.v, hstx.pg.v           12,522,785,          all
                            17,464,623
hstx_slow.lib               423,421              slow_1p08V_125C
hstx_typ.lib                428,684              typ_1p20V_25C
hstx_fast.lib               436,491              fast_1p32V_m40C
hstx_CORNER.spef            56,306,382 each      sign-off's, at each corner
hstx_MODE_CORNER.sdc        3,055 to 3,794       func and shift at each corner
power/POINT.rpt, .saif      about 2 k and 9 M    typ_1p20V_25C
manifest.tsv                                     every file above
==========================  ===================  ==============================

The LEF and the three Liberty files are committed in ``views/``. Sign-off's
rebuilt check passed on them (``signoff run signoff/hstx.toml --only
rebuilt -j 2 --out build/signoff/rebuilt``):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s

It failed, as it should, on a copy with one figure changed:

.. code-block:: text

   FAIL  rebuilt      3 of 4 items passed, 0 s
           fail views/hstx_slow.lib: 1 entries differ from build/handoff/hstx_slow.lib:
           hstx/clk/timing/rise_constraint/values (8.55000 against 8.38646)

Abstract
--------

The router's own abstract already has antenna lines, unlike the stock one,
but they are not the ones the chip needs, and its obstructions cover the
supply straps. Both were replaced:

=============================  ============================  =================================
Item                           Router's abstract             Hand-off abstract
=============================  ============================  =================================
Metal1 to Metal5 obstruction   whole die, over the pins      whole die less a 0.60 um notch
                                                             round each signal pin
TopMetal1 obstruction          whole die, over the straps    between the straps, 1.64 um clear
gate and diffusion areas       largest, one layer            each layer from the pin's up;
                                                             largest equal to the router's on
                                                             all 81 inputs and 72 pins with
                                                             diffusion
partial metal areas            without the pin's shape       with it: 0.144 um2 more on the
                                                             pin's layer, equal elsewhere
                                                             (356 pairs)
partial cut areas              one cut on Via2 to Via4       every cut joined to the pin, Via1
                                                             to Via4 (227 figures)
cumulative ratios              on Metal5 and TopVia1         on the pin's layer, pin excluded
=============================  ============================  =================================

Read back in a fresh router session with a small top, the 131 pins and 310
pin shapes of the placed macro all lay where the final DEF puts them, and
eight nets, one or two on each edge, routed to the pins with no violation.
The router's antenna check read the block's figures: ``tm_frame``, with a
40 um wire at the top, came to a cumulative ratio of 186.47 against 200.

That is the smallest margin of the check, and it comes from inside the
block. With the gate area joined at each layer, these inputs already stand
above 150 inside the block, and the chip's wires to them add to that:

=============  =========  ======
Pin            Layer      Ratio
=============  =========  ======
scan_in[7]     Metal5     193.0
scan_in[2]     Metal5     192.2
tm_frame       Metal3     183.5
scan_in[5]     Metal5     174.6
fab_data[47]   Metal4     166.5
fab_data[23]   Metal5     156.0
=============  =========  ======

Constraints
-----------

The reference arrivals that the hand-off SDC carries, late and early, were
measured at the pin that the helper picks with one corner loaded (ns):

=====  ======  ======  ===============  ===============  ===============
Mode   Clock   Edge    slow             typ              fast
=====  ======  ======  ===============  ===============  ===============
func   clk     rise    2.2195 / 1.9435  1.4229 / 1.2340  0.9559 / 0.8260
func   fab     rise    1.8923 / 1.6621  1.2083 / 1.0542  0.8173 / 0.7048
shift  clk     rise    2.1826 / 1.9113  1.3976 / 1.2145  0.9404 / 0.8120
=====  ======  ======  ===============  ===============  ===============

The router's timer picks another pin near the mean than sign-off's, and the
timer of the check a third (at func, slow, ``u_cmb.g_car[0]...gain[5]``
against sign-off's ``u_sel.u_table...thr_q[4]``). Their arrivals differ by
about 1 ps, and on the flat netlist the numbered SDC gave every port within
4.3 ps of the slack that the project's SDC gives, in both modes at every
corner. A first version took the early arrival for output -max delays and
was 274 ps off on the clk outputs at the slow corner, because the timer
applies a reference pin's late arrival to -max on outputs too.

Timing through the models
-------------------------

With each Liberty model and its corner's SDC in a fresh timer, no data port
misses its budget of the interface note:

=======  =====================  ===========================
Corner   Worst port slack       Largest difference, model
                                against flat netlist
=======  =====================  ===========================
slow     +0.375 ns, scan_in[0]  36.8 ps, fab_ready
typ      +0.193 ns, scan_in[0]  24.9 ps, fab_data[61]
fast     +0.094 ns, scan_in[0]  25.9 ps, fab_data[20]
=======  =====================  ===========================

The models give these insertion delays, the rising minimum and maximum
clock tree paths at 0.1 ns of input slew (ns):

=======  ===============  ===============
Corner   clk              fab_clk
=======  ===============  ===============
slow     1.857 to 2.229   1.593 to 1.865
typ      1.193 to 1.444   1.015 to 1.199
fast     0.810 to 0.985   0.697 to 0.812
=======  ===============  ===============

Against the flat netlist, the model is pessimistic in setup on every output
(9 to 37 ps) but optimistic in hold on outputs by up to 28 ps at the slow
corner, and on some inputs by up to 24 ps in setup and 17 ps in hold. The
chip should keep 30 ps of margin on the block's ports.

The models do not carry the 9.3 ns bound on ``rst_n`` and ``fab_rst_n``,
which ignores clock latency. On the model their slack reads 0.65 to 1.92 ns
better than flat (slow: ``rst_n`` +9.858 against +7.940 ns), and the check
prints it without judging it.

Power
-----

The reports give the sign-off figures of the three operating points at the
typical corner over the steady-state TTI (1,333,732 to 3,333,604 ns of each
bench run):

=============================  ========  ====================  ==============
Point                          Total     Memories (estimate)   Standard cells
=============================  ========  ====================  ==============
full load (workload)           7.322 mW  1.036 mW, 14.1%       6.286 mW
idle (idle)                    0.874 mW  0.005 mW, 0.6%        0.869 mW, 13.8%
one carrier (onecarrier)       1.618 mW  0.028 mW, 1.7%        1.590 mW, 25.3%
=============================  ========  ====================  ==============

Read back with the kit's Liberty, each SAIF annotated every pin and gave
7.367, 0.885 and 1.639 mW, 0.62%, 1.19% and 1.27% over the reports. The
kit's standard-cell Liberty is revision 0.1.4, and sign-off's power check
reads the flow platform's revision 0.1.3. A scratch session with the
platform's cell Liberty and sign-off's copies of the memory views gave
7.32 mW for the full load.

Not checked
-----------

- The merged top (``build/handoff_check/chip.gds``) went through no DRC or
  LVS deck.
- Shift mode has no Liberty model. Its SDC was checked on the flat netlist
  only.
- The SAIF was read by OpenSTA alone. It names cell pins as NET entries,
  which other readers may not take.
- The Liberty models, like the whole flow, use the kit's revision 0.1.4 of
  the cell Liberty, while sign-off's timing reads 0.1.3. The models were not compared
  with timing on 0.1.3.
