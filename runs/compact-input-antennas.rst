Compact input antennas
======================

In release 1.0 six block inputs stood at cumulative antenna ratios of 150 to
193 of the 200 allowed inside the block, which left the chip's wire to them
almost nothing. The compact outline is worse. Its fabric pins sit at the
head of the slot and seven other inputs in the sequencer's corner, both
inside fences that keep other cells out, so the first gates of 75 inputs
lie 130 to 1,300 um from their pins on the layout without diodes below.
The router's own check stays clean only because it breaks the long wires
with jumpers and adds diodes far from the pins (ten of them, 540 to 946 um
away).

Commit 6adb51d, which holds main's compact floorplan with its fence
channels, was built with ``make gds VARIANT=compact THREADS=4``, once as committed and
once with ``INPUT_DIODES = 0`` set in ``compact.mk`` for that build only, and
both were measured with ``make input-antennas VARIANT=compact``. The committed
build reproduced its final DEF byte for byte when it was made again
(sha256 0924b0aa6e05...).

Fix
---

``compact.mk`` sets ``INPUT_DIODES = 1``. The global-route stage then puts a
``sg13g2_antennanp`` in the core beside each of the 81 input pins and ties
it to the port's net. A diode within two halos of a fence is placed in the
fence and joins its group, because legalization would otherwise move it out
past the fence's edge. The diodes go in after the first global route, so
only the incremental route after the hold repair sees them:

.. code-block:: text

   memory input diodes: 101
   input pin diodes: 81

Every input got its diode 9.7 to 26.5 um from the pin. The 67 diodes of the
slot share its top four rows with the fence's cells. The router's antenna
repair added no diode, the router ended with no violation, and the ECO
stage mended one slew miss at the slow corner:

.. code-block:: text

   eco: signoff slow setup_wns 0.339 setup_tns 0.000 setup_ends 0 hold_wns 0.244 hold_tns 0.000 hold_ends 0 slew 1 cap 0 fanout 0
   eco: round1 slow setup_wns 0.339 setup_tns 0.000 setup_ends 0 hold_wns 0.244 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: 61 nets rerouted, router violations 0, antenna violations 0

Two placements of the diodes failed first. Put in before the first global
route, as at commit 6b5ff41, they left two gcells by the west end of the
staging memory's read registers one track over capacity (x = 108 to 130 um,
y = 540 to 554 um), far from any pin, and the stage stopped. Leaving out the
six inputs whose buffers sit at their pins made it three gcells. On the
floorplan before main's fence channels (commit d8b7ac7) the first placement
had routed cleanly, with 23 inputs over 100 before and none after.

Before and after
----------------

=======================================  ==================  ==================
Figure                                   without diodes      with diodes
=======================================  ==================  ==================
diodes within 30 um of their pin         0 of 81             81 of 81
inputs over 100 inside the block         13                  14
over 100 without a diode at the pin      13                  0
worst ratio                              713.0,              740.6,
                                         ``scan_in[2]``      ``scan_in[2]``
diodes added by the router's repair      10                  0
``make input-antennas``                  FAIL (exit 2)       PASS
=======================================  ==================  ==================

The worst ten inputs without the diodes:

================  ======  =====  ======  ==============  ======
Input             Pin     Ratio  Peak    Diode (um)      Result
================  ======  =====  ======  ==============  ======
``scan_in[2]``    Metal3  713.0  Metal5  858.9           over
``scan_in[5]``    Metal3  429.2  Metal5  945.8           over
``fab_data[47]``  Metal4  193.4  Metal5  671.8           over
``fab_data[22]``  Metal4  183.8  Metal5  none            over
``fab_data[49]``  Metal4  179.2  Metal5  none            over
``fab_data[35]``  Metal4  171.8  Metal5  none            over
``fab_data[56]``  Metal4  146.7  Metal5  none            over
``fab_data[4]``   Metal4  137.5  Metal5  none            over
``fab_data[38]``  Metal4  115.0  Metal5  none            over
``fab_data[55]``  Metal2  114.8  Metal4  none            over
================  ======  =====  ======  ==============  ======

The worst ten with the diodes, each with the layer at which its diode joins
the pin:

================  ======  =====  ======  ==============  ======
Input             Pin     Ratio  Peak    Diode (um)      Result
================  ======  =====  ======  ==============  ======
``scan_in[2]``    Metal3  740.6  Metal5  12.6, Metal3    ok
``scan_in[5]``    Metal3  435.7  Metal5  12.6, Metal3    ok
``fab_data[33]``  Metal4  406.5  Metal4  21.3, Metal4    ok
``fab_data[8]``   Metal2  315.3  Metal4  20.4, Metal3    ok
``fab_data[32]``  Metal2  300.6  Metal4  13.9, Metal3    ok
``fab_data[14]``  Metal4  257.5  Metal4  18.8, Metal4    ok
``fab_data[17]``  Metal2  227.8  Metal4  13.8, Metal3    ok
``scan_in[6]``    Metal3  225.7  Metal4  11.2, Metal3    ok
``fab_data[38]``  Metal4  190.5  Metal5  20.6, Metal4    ok
``fab_data[43]``  Metal2  187.5  Metal5  14.3, Metal3    ok
================  ======  =====  ======  ==============  ======

The ratios grew on several inputs, because the router no longer breaks
long wires with jumpers where a diode already protects the gate.

The check's last lines without the diodes:

.. code-block:: text

   input-antennas: 81 inputs of build/runs/compact-final-nodiodes/hstx.def, worst 713.0 of 200 (scan_in[2]), 0 with a diode at the pin (within 30 um, joined no later than the first gate)
   input-antennas: 13 over 100 without a diode at the pin: scan_in[2] scan_in[5] fab_data[47] fab_data[22] fab_data[49] fab_data[35] fab_data[56] fab_data[4] fab_data[38] fab_data[55] tm_tti fab_data[23] fab_data[50]
   input-antennas: FAIL

and with them:

.. code-block:: text

   input-antennas: 81 inputs of build/compact/flow/final/hstx.def, worst 740.6 of 200 (scan_in[2]), 81 with a diode at the pin (within 30 um, joined no later than the first gate)
   input-antennas: PASS

It also failed, as it should, on a missing DEF, on a DEF cut off in its
nets section and on a DEF with a via name changed.

Against the router's check
--------------------------

On the layout of commit d8b7ac7, without diodes, the router's antenna check
(``check_antennas -verbose`` on six nets, in a scratch session) gave these
largest cumulative area ratios on a metal layer:

================  ==============  ===================
Input             Router's check  ``input-antennas``
================  ==============  ===================
``fab_data[61]``  430.74, Metal5  430.7, Metal5
``fab_data[28]``  188.15, Metal4  188.1, Metal4
``fab_data[42]``  164.89, Metal5  164.9, Metal5
``tm_frame``      90.99, Metal5   91.0, Metal5
``scan_in[7]``    60.09, Metal5   60.1, Metal5
``scan_in[3]``    32.86, Metal3   32.9, Metal3
================  ==============  ===================

A first version left out the cells' own pin shapes and read ``scan_in[3]``
3.4 lower, because the Metal1 pin of its delay cell is large against its
gate.

Hand-off views
--------------

``make power-points`` and ``make handoff`` on the layout with the diodes
gave an abstract whose 81 inputs all carry the diode's 2.0154 um2 of
diffusion, on every layer where they carry gate area. On 49 it starts at
the pin's own layer, and the other 32 reach their diode one layer up. The
release's abstract has diffusion on 32 inputs, none at the pin's layer.
``make handoff-check VARIANT=compact`` then loaded the views. Its router
part found no antenna violation on its eight nets, and 25 of its 27 parts
passed, but the liberty part failed at the slow corner in both modes:

.. code-block:: text

   FAIL  liberty        slow: model against flat netlist with the same SDC, largest port slack difference 51.6 ps (fab_data[54])
   FAIL  liberty        shift slow: model against flat netlist with the same SDC, largest port slack difference 51.6 ps (fab_data[54])

Built the same way without the diodes, the views passed all 27 parts, the
worst difference 39.9 ps on ``scan_in[2]``. The buffer of ``fab_data[54]``
sits 660 um from its pin, behind the fabric fence. With the diode the
router took that wire 805 um long, 573 um of it on Metal2, where it had
been 763 um long, half of it on Metal4. Flat setup slack on the port fell
from +3.892 to +3.824 ns and the model's from +3.865 to +3.772 ns, so the
two parted by 51.6 ps instead of 26.3 ps.
Power did not move: 6.734 against 6.737 mW at full load, idle 14.6% of it
either way.

A further trial held every input's port buffer beside its pin, placed by
the same rule as the diodes, which would end these long wires at the pin.
It changed the placement from the clock tree stage on, and the first
global route overflowed two gcells at the same spot by the staging
memory's read registers (x = 115 to 130 um, y = 540 to 554 um). The
incremental route after the hold repair cleared them, but the stage judges
the report, which still held the first route's two gcells, and stopped. The
change is not kept.

The release build is unchanged. At commit 6adb51d, ``make gds THREADS=4``
ran every stage again, synthesis included, and its final DEF has the
release's SHA-256 (104b4985f99e...).

Open and not checked
--------------------

- The whole sign-off run of the compact layout was not made, nor its
  antenna group alone.
- The compact views were built but not committed.
- The liberty part of the chip-level load fails with the diodes, as above.
- The 30 um within which a diode counts as at its pin covers the slot's
  rows of diodes. A tighter reach would need the diodes ahead of the
  fence's cells at placement.
