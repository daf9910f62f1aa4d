Integration notes
=================

The engine is one flat hard block. The chip carries three of them, each
serving four sector-carriers. These notes give what the chip level must
provide around each copy.

Clocks and timing strobes
-------------------------

- ``clk`` (107.52 MHz) and the strobes ``tm_frame`` and ``tm_tti`` come from
  the chip's timing unit at the block's southwest corner. The strobes are
  one cycle wide and registered in the timing unit, because the block takes
  3.7 ns of the cycle as their input delay.
- ``fab_clk`` (80 MHz) and the fabric stream enter on the north edge. The
  two clocks are asynchronous. The block times every crossing by itself,
  and the chip must time none.
- All three engines of the chip share one frame timing, so the same
  strobes can feed all three.

Resets
------

``rst_n`` and ``fab_rst_n`` are asynchronous, active low, each at least two
cycles of its own clock long. ``fab_rst_n`` must come together with the
fabric sender's own reset, because the engine restarts its framing on a
header. ``rst_n`` alone is allowed at any time; the engine then waits for
the next ``tm_frame`` before it takes packets again.

Samples
-------

The samples leave on the east edge, one carrier-chip every 7 cycles, 6
cycles after the carrier's tick, with 3.7 ns of output delay for the pulse
shaping filter beside the block.

Scan
----

Eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, on the west edge, shift
at 20 MHz with ``scan_mode`` and ``scan_en`` high. The tester must drive both
clock pins from its one shift clock, because the block is timed in shift mode
as a single clock domain. Chain 7 holds the ``fab_clk`` flops and
chains 0 to 6 the ``clk`` flops. In scan mode the reset synchronizers are
bypassed and the memories are disabled.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide,
with 30.24 um between straps of the same net. TopMetal2 is left entirely to
the chip. We assume that the chip's TopMetal2 straps run east-west across
the block, 200 um apart for each net, the first VDD strap 100 um and the
first VSS strap 200 um above the block's south edge, with a via stack at
every crossing of a strap of the same net. The IR-drop figure of the block
is taken with feed points at exactly those crossings (810 for VDD and 728
for VSS). A chip grid with wider spacing must be checked again with its own
feed points.
