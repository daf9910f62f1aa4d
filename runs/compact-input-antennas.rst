Compact input antennas
======================

In release 1.0 six block inputs stood at cumulative antenna ratios of 150 to
193 of the 200 allowed inside the block, which left the chip's wire to them
almost nothing. The compact outline is worse. Its fabric pins sit at the
head of the slot and seven other inputs in the sequencer's corner, both
inside fences that keep other cells out, so the port buffers of most of
these inputs were placed 360 to 430 um from their pins. The router's own
check stayed clean only because it broke the long wires with jumpers and
added eight diodes, 380 to 750 um away from the pins.

We built the compact layout of commit d8b7ac7 and of commit cf27cbd with
``make gds VARIANT=compact THREADS=4`` and measured both with ``make
input-antennas VARIANT=compact`` of commit cf27cbd, the older layout from a
copy of its final DEF (``INPUT_ANTENNA_DEF``).

Fix
---

From commit 6b5ff41 on, ``compact.mk`` sets ``INPUT_DIODES = 1``. The
global-route stage then puts a ``sg13g2_antennanp`` in the core beside each
of the 81 input pins and ties it to the port's net. A diode within two halos
of a fence is placed in the fence and joins its group, because legalization
would otherwise move it out past the fence's edge. The stage's log:

.. code-block:: text

   memory input diodes: 101
   input pin diodes: 81

Every input got its diode 9.7 to 28.2 um from the pin. The 67 diodes of the
slot share its top five rows with the fence's cells. With them the router's
antenna repair added no diode, the router ended with no violation, and the
ECO stage found no miss in any scene and passed the routed layout through:

.. code-block:: text

   eco: signoff slow setup_wns 0.651 setup_tns 0.000 setup_ends 0 hold_wns 0.167 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0
   eco: signoff fast setup_wns 4.186 setup_tns 0.000 setup_ends 0 hold_wns 0.064 hold_tns 0.000 hold_ends 0 slew 0 cap 0 fanout 0

The ratios grew on many inputs (``scan_in[7]`` from 60.1 to 141.4), as the
router no longer breaks long wires with jumpers where a diode already
protects the gate.

Before and after
----------------

=======================================  ==================  ==================
Figure                                   d8b7ac7             cf27cbd
=======================================  ==================  ==================
diodes within 30 um of their pin         0 of 81             81 of 81
inputs over 100 inside the block         23                  40
over 100 without a diode at the pin      23                  0
worst ratio                              430.7,              607.0,
                                         ``fab_data[61]``    ``scan_in[2]``
diodes added by the router's repair      8                   0
``make input-antennas``                  FAIL (exit 2)       PASS
=======================================  ==================  ==================

The worst ten inputs before (d8b7ac7):

================  ======  =====  ======  ==============  ======
Input             Pin     Ratio  Peak    Diode (um)      Result
================  ======  =====  ======  ==============  ======
``fab_data[61]``  Metal4  430.7  Metal5  413.1           over
``scan_in[2]``    Metal3  390.6  Metal5  747.2           over
``fab_data[19]``  Metal4  368.1  Metal4  417.0           over
``fab_data[11]``  Metal2  325.4  Metal4  416.9           over
``fab_data[10]``  Metal4  288.6  Metal5  400.8           over
``fab_data[4]``   Metal4  274.1  Metal5  379.2           over
``fab_data[14]``  Metal4  270.9  Metal5  415.4           over
``fab_data[28]``  Metal2  188.1  Metal4  none            over
``fab_data[42]``  Metal2  164.9  Metal5  none            over
``fab_data[46]``  Metal2  158.8  Metal5  none            over
================  ======  =====  ======  ==============  ======

The worst ten after (cf27cbd), each with the layer at which its diode joins
the pin:

================  ======  =====  ======  ==============  ======
Input             Pin     Ratio  Peak    Diode (um)      Result
================  ======  =====  ======  ==============  ======
``scan_in[2]``    Metal3  607.0  Metal5  12.6, Metal3    ok
``fab_data[2]``   Metal2  447.3  Metal4  16.3, Metal3    ok
``fab_data[46]``  Metal2  426.4  Metal4  17.7, Metal3    ok
``fab_data[17]``  Metal2  403.6  Metal4  16.6, Metal3    ok
``fab_data[1]``   Metal4  387.1  Metal4  20.8, Metal4    ok
``fab_data[55]``  Metal4  382.5  Metal4  13.9, Metal4    ok
``fab_data[63]``  Metal4  360.6  Metal4  15.5, Metal4    ok
``fab_data[54]``  Metal2  342.1  Metal4  17.9, Metal3    ok
``fab_data[7]``   Metal4  336.7  Metal4  16.6, Metal4    ok
``fab_data[8]``   Metal2  313.9  Metal4  17.2, Metal3    ok
================  ======  =====  ======  ==============  ======

The check's last lines on the layout of d8b7ac7:

.. code-block:: text

   input-antennas: 81 inputs of build/runs/compact-base-final/hstx.def, worst 430.7 of 200 (fab_data[61]), 0 with a diode at the pin (within 30 um, joined no later than the first gate)
   input-antennas: 23 over 100 without a diode at the pin: fab_data[61] scan_in[2] fab_data[19] fab_data[11] fab_data[10] fab_data[4] fab_data[14] fab_data[28] fab_data[42] fab_data[46] fab_data[49] fab_data[50] fab_data[43] fab_data[62] fab_data[55] fab_data[37] fab_data[22] fab_data[12] fab_data[1] fab_data[6] fab_data[63] fab_data[27] fab_data[33]
   input-antennas: FAIL

and on that of cf27cbd:

.. code-block:: text

   input-antennas: 81 inputs of build/compact/flow/final/hstx.def, worst 607.0 of 200 (scan_in[2]), 81 with a diode at the pin (within 30 um, joined no later than the first gate)
   input-antennas: PASS

It also failed, as it should, on a missing DEF, on a DEF cut off in its
nets section and on a DEF with a via name changed.

Against the router's check
--------------------------

On the layout of d8b7ac7 the router's antenna check (``check_antennas
-verbose`` on six nets, in a scratch session) gave these largest cumulative
area ratios on a metal layer:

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

``make power-points`` and ``make handoff`` on the layout of cf27cbd (the
final DEF byte for byte that of our first build with the change) gave an
abstract whose 81 inputs all carry the diode's 2.0154 um2 of diffusion, on
every layer where they carry gate area. On 46 it starts at the pin's own
layer. The other 35 (the Metal2 pins but ``fab_rst_n``, ``tm_frame`` and
``tm_tti``, and ``fab_clk`` on Metal4) reach their diode one layer up. The
release's abstract has diffusion on 32 inputs, none at the pin's layer.
``make handoff-check VARIANT=compact`` passed all 22 parts, its router part
with no antenna violation on its eight nets.

The release build is unchanged. At commit cf27cbd, ``make gds THREADS=4``
ran every stage again, synthesis included, and its final DEF has the
release's SHA-256 (104b4985f99e...).

Not checked
-----------

- The whole sign-off run of the compact layout was not made, nor its
  antenna group alone.
- The compact views were built but not committed.
- The 30 um within which a diode counts as at its pin covers the slot's
  five rows of diodes. A tighter reach would need the diodes ahead of the
  fence's cells at placement.
