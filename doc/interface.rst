Interface of the transmit engine
================================

The engine ``hstx`` takes per-TTI descriptors and the coded bits of each
transport block's virtual IR buffer from a 64-bit fabric stream, and sends
one chip sample of one of four sector-carriers every 7 cycles of ``clk``.
This note gives what is seen at the ports, fully enough to verify from. The
structure behind it is in the specification.

Ports
-----

=============  ===  =====  =========  ==========================================
port           dir  width  clock      meaning
=============  ===  =====  =========  ==========================================
clk            in   1                 main clock, 107.52 MHz (28 cycles a chip)
rst_n          in   1      async      reset of the clk domain, active low
tm_frame       in   1      clk        radio frame strobe, one cycle high
tm_tti         in   1      clk        subframe strobe, one cycle high
fab_clk        in   1                 fabric clock, 80 MHz, asynchronous to clk
fab_rst_n      in   1      async      reset of the fabric domain, active low
fab_valid      in   1      fab_clk    a word is offered
fab_data       in   64     fab_clk    the word
fab_ready      out  1      fab_clk    the word is taken when valid and ready
fab_err        out  4      fab_clk    sticky error flags
smp_valid      out  1      clk        a sample leaves this cycle
smp_carrier    out  2      clk        carrier of the sample
smp_i, smp_q   out  16     clk        sample, two's complement
scan_en        in   1                 scan shift enable, 0 in function
scan_mode      in   1                 scan mode, 0 in function
scan_in        in   8                 scan chain inputs
scan_out       out  8                 scan chain outputs
=============  ===  =====  =========  ==========================================

Port timing
~~~~~~~~~~~

Input and output delays count from the mean arrival of their clock at the
block's registers. In function mode they are:

====================================  =======  ===  ========  ========
ports                                 clock    dir  max (ns)  min (ns)
====================================  =======  ===  ========  ========
tm_frame, tm_tti                      clk      in   3.7       0.0
smp_valid, smp_carrier, smp_i, smp_q  clk      out  3.7       0.0
fab_valid, fab_data                   fab_clk  in   5.6       0.0
fab_ready, fab_err                    fab_clk  out  6.2       0.0
scan_in[0:6], scan_en, scan_mode      clk      in   3.72      0.0
scan_out[0:6]                         clk      out  3.72      0.0
scan_in[7], scan_en, scan_mode        fab_clk  in   5.0       0.0
scan_out[7]                           fab_clk  out  5.0       0.0
====================================  =======  ===  ========  ========

The scan budgets are 40% of the clock period. ``rst_n`` and ``fab_rst_n``
are asynchronous, so only their wire to the synchronizer is bounded, to one
``clk`` period (9.3 ns). In shift mode every port is timed on the one shift
clock with 20 ns (40% of 50 ns) of input or output delay.

Timing frame
------------

- Cycle E is the clock period that begins at rising edge E of ``clk``.
  ``tm_frame`` is high for one cycle at the start of every radio frame. The
  edge at which it is sampled high is T0, and frame chip n of carrier c has
  its tick in cycle T0 + 28n + 7c. Frames repeat every 1,075,200 cycles.
- HS-PDSCH subframe m (m = 0 to 4) starts at frame chip 5,120 + 7,680m
  (TS 25.211, HS-SCCH and HS-PDSCH timing). Subframe 4 runs 5,120 chips into
  the next radio frame. ``tm_tti`` is high for one cycle at the tick of
  carrier 0 of the first chip of every subframe, so it is sampled high at
  edge T0 + 28 (5,120 + 7,680m) for subframe m, as ``tm_frame`` is at T0.
- The engine counts frame chips and subframes from the first ``tm_frame``
  after ``rst_n``. Until then it has no timing: ``smp_valid`` stays low and
  packets other than flag clears are dropped without a flag. A clear of the
  wrong length sets the malformed flag whether or not the timing is set.
- Strobe rules, once the timing is set. A ``tm_frame`` or ``tm_tti`` in a
  cycle where none is due, or a cycle where one is due and the strobe is
  low, sets the strobe flag. A fault sampled at edge X is an event of
  cycle X, so the flag is registered at edge X + 1 (Flag timing). The
  engine never moves its timing after the first ``tm_frame``, so a
  misplaced strobe is otherwise ignored and a missing one is bridged.

Samples
-------

- Once the timing is set, ``smp_valid`` is high for one cycle exactly
  D = 6 cycles after every carrier tick, with ``smp_carrier`` = c. Chip n of
  carrier c therefore leaves in cycle T0 + 28n + 7c + 6, and a testbench
  that samples the outputs at each rising edge sees it at edge
  T0 + 28n + 7c + 7. D never changes, across
  TTI boundaries, descriptor changes and scrambling code changes included.
- The sample is bit-exact to TS 25.212 and TS 25.213 (Release 7) and the
  reference model: for each allocated code slot k of the carrier, gain_k
  times the QAM symbol (I + jQ, odd integer levels) times the OVSF chip of
  SF16 code k + 1, summed over the slots, times the complex scrambling chip
  S_dl,n(i) of the carrier's code n, where i is the chip's index within its
  radio frame. The sum is then shifted right by five bits with rounding to
  nearest, ties away from zero, and saturated to 16 bits.
- 16QAM levels are +-1 and +-3, 64QAM levels +-1, +-3, +-5 and +-7, with
  the bit-to-level assignment of TS 25.213 (modulation, HS-PDSCH). With a
  gain of at most 4,095 and 15 codes the largest magnitude after rounding is
  26,873, so saturation is never reached by legal inputs.
- A carrier, or a code slot, that has nothing on air in a TTI contributes
  zero, and a carrier with no code on air sends zero samples.
- A symbol takes four (16QAM) or six (64QAM) consecutive bits of its
  physical channel after HS-DSCH interleaving, x1 to x4 or x1 to x6, and
  the block's constellation version b (TS 25.212, constellation
  re-arrangement) turns them into the bits i1 q1 i2 q2 (i3 q3) that the
  mapper reads. i1 (q1) gives the sign of the I (Q) level, 0 positive, and
  the rest its magnitude.

===  =========================  ===================================
b    16QAM, i1 q1 i2 q2         64QAM, i1 q1 i2 q2 i3 q3
===  =========================  ===================================
0    x1 x2 x3 x4                x1 x2 x3 x4 x5 x6
1    x3 x4 x1 x2                x5 x6 x3 x4 x1 x2
2    x1 x2 ~x3 ~x4              x1 x2 x3 x4 ~x5 ~x6
3    x3 x4 ~x1 ~x2              x5 x6 x3 x4 ~x1 ~x2
===  =========================  ===================================

=========  ==============  ====================
magnitude  16QAM, i2 (q2)  64QAM, i2 i3 (q2 q3)
=========  ==============  ====================
1          0               01
3          1               00
5                          10
7                          11
=========  ==============  ====================

The 64QAM rows for b = 1 to 3 and the 64QAM magnitudes are the design's
and the reference model's. They have not been compared with the printed
tables of TS 25.212 and TS 25.213.

Fabric stream
-------------

A word is transferred in every ``fab_clk`` cycle in which ``fab_valid`` and
``fab_ready`` are both high. The sender must hold the word while valid is
high and ready low. ``fab_ready`` is low while ``fab_rst_n`` is low, and
until both sides have finished the reset handshake (at most 8 ``fab_clk``
cycles after the later reset ends). After ``rst_n`` falls it stays high
until the fabric side sees the clk side's request through a two-flop
synchronizer, so it falls at the second rising ``fab_clk`` edge (the third
when the synchronizer's first flop misses the first edge). A word taken at
those edges is dropped with the FIFO. The clk side has lost its timing then
and takes no packet before the next ``tm_frame``.

Packets
~~~~~~~

Every packet is a header word followed by ``length`` payload words.

==========  ==============  ================================================
bits        field           meaning
==========  ==============  ================================================
[63:60]     type            1 carrier, 2 user, 3 commit, 4 burst, 5 clear,
                            6 pad (release 1.4)
[59:52]     length          payload words that follow
[51:49]     subframe        subframe number 0 to 4 of the TTI it concerns
[48:47]     carrier         carrier c
[46:45]     user            user u, 0 to 3
[44:43]     stream          burst: 0 systematic, 1 parity 1, 2 parity 2
[42:33]     start word      burst: stream word index of the first payload
[12:0]      code            carrier: scrambling code number n, 0 to 8,191
[3:0]       mask            clear: flags to clear
==========  ==============  ================================================

Fields that a type does not use are ignored. The engine frames packets by
their length alone, so a packet of an unknown type is skipped whole.

================  ======  ======================================================
type              length  payload
================  ======  ======================================================
carrier (1)       3       word i holds the 12-bit gains of slots 5i to 5i+4,
                          slot 5i+j at bits [12j+11:12j]
user (2)          1       [15:0] Nsys, [31:16] Np1, [47:32] Np2, [51:48] first
                          slot f, [55:52] code count P, [56] modulation
                          (0 16QAM, 1 64QAM), [57] s, [58] r, [60:59] b
commit (3)        0
burst (4)         0-255   consecutive words of one stream of one block
clear (5)         0
pad (6)           0-255   ignored (release 1.4)
================  ======  ======================================================

A burst of length 0 carries no word. A burst of stream 3 that the
acceptance table below takes is skipped whole with the malformed flag. A
burst of length 0 of stream 0, 1 or 2 for the
open build is taken and skipped with no flag, whatever its block and start
word, and for any other subframe it waits or is dropped as every burst is
(TTI numbering and acceptance).

A user's physical channel p (0 to P-1) goes on code slot f + p, which uses
the OVSF code of SF16 number f + p + 1. Bit i of a coded-bit stream is bit
(i mod 64) of stream word (i div 64), and the last word is padded with zeros.

TTI numbering and acceptance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors, commits and bursts carry the full subframe number. While
subframe k is on air, the next TTI is k + 1 (mod 5). The switch point of a
TTI is 37 chips (1,036 cycles) before its first chip on carrier 0, and its
descriptor window opens 32 cycles after the previous TTI's first chip.

========================  ===================================  ==============
packet for subframe j     when                                 outcome
========================  ===================================  ==============
j = k + 1                 window open                          taken
j = k + 1                 first 32 cycles of TTI k             waits
j = k + 1                 after its switch point               dropped, overrun
j = k + 2                 any time                             waits
any other j               any time                             dropped, overrun
any                       no timing yet                        dropped
========================  ===================================  ==============

A packet that waits stays at the head of the FIFO, so ``fab_ready`` falls
once the FIFO is full, and nothing behind it moves. Bursts follow the same
table, except that a dropped burst sets the dropped flag instead of the
overrun flag. Flag clears are taken at once.

Descriptors and commit
~~~~~~~~~~~~~~~~~~~~~~

The next TTI's descriptors arrive between the start of the TTI before it and
one slot (71,680 cycles) before its first chip. Each carrier's descriptor
comes before the descriptors of its users and the commit comes last, while
carriers may interleave (carrier 0, a user of carrier 0, carrier 1, a user
of carrier 0). Each packet is checked when it arrives, against the table
as it stands.

==========================================================  ====================
case                                                        outcome
==========================================================  ====================
carrier or user descriptor after the TTI's commit           ignored, malformed
second carrier descriptor of a carrier                      ignored, malformed
user descriptor before its carrier's descriptor             ignored, malformed
second descriptor of a user                                 ignored, malformed
Nsys, Np1 or Np2 outside 1 to 43,200                        ignored, malformed
P = 0 or f + P > 15                                         ignored, malformed
slots overlap an earlier user of the carrier                ignored, malformed
Ndata > 64 x min(Nsys, Np1, Np2)                            ignored, malformed
wrong length for a carrier, user, commit or clear packet    ignored, malformed
type 0 or 7 to 15, and type 6 before release 1.4            ignored, malformed
second commit of a TTI                                      ignored, malformed
burst of stream 3                                           ignored, malformed
==========================================================  ====================

Ndata is 1,920 P for 16QAM and 2,880 P for 64QAM. An ignored user descriptor
leaves its block undescribed, so its codes stay off and its bursts are
dropped. The commit closes the TTI's descriptor set and starts its build.
A TTI committed one slot ahead, with its bursts sent as fast as they are
taken, builds by its switch point when every block has Np1 and Np2 at most
Nsys, as TS 25.212's channel coding gives them.
Longer parity streams need an earlier commit. A TTI without a commit goes
on air with every code off. The descriptor table
is frozen from the switch point until it is cleared 32 cycles after the TTI
starts, so a descriptor or commit that arrives in that interval changes
nothing and sets the overrun flag.

In release 1.2 a TTI whose table holds at least one accepted carrier or
user descriptor but no commit at its switch point also sets the overrun
flag there. A carrier descriptor alone is enough. It still goes on air
with every code off. A TTI with no accepted descriptor and no commit sets
nothing, even when descriptors for it were ignored as malformed. A commit
that comes after the switch point sets the flag again, which shows as the
same set. ``rst_n`` empties the table, so a TTI cut by it sets nothing,
while ``fab_rst_n`` leaves the table and the rule applies to what it holds.
Releases 1.0 and 1.1 set no flag for a TTI without its commit.

Bursts and the build
~~~~~~~~~~~~~~~~~~~~

After the commit the sender sends each described block's bursts, block by
block in build order (carrier 0 users 0 to 3, then carrier 1, and so on,
skipping users without a descriptor). Inside a block the words of the three
streams are merged in need order:

- Each stream word gets a need index: the position in the block's
  bit-collection output (0 to Ndata - 1) of the first selected bit, after
  second rate matching, that comes from any bit of the word. A word none of
  whose bits is selected takes the need index of its stream's next selected
  bit.
- The block's words are sorted by need index, ties going systematic first,
  then parity 2, then parity 1, and each stream keeps its own order.
- Runs of consecutive words of one stream are cut into bursts of at most 255
  words, each with its start word.
- Words after the one that holds a stream's last selected bit are not sent,
  and a stream with no selected bit sends nothing.

A burst is taken only if its subframe is that of the open build, its block
is the one being selected, and its start word is the next word expected of
its stream. A burst of the next block in build order waits at the head of
the FIFO while the current block is complete at the input, and before the
build's first block is selected, until selection moves on to that block,
which then takes or drops it by the rule above. One that arrives while the
current block still needs words waits only until the words already taken
have left selection, and is then dropped. Any other burst of stream 0, 1 or
2 is dropped at full rate and sets the dropped flag. The build is open from the
commit until the last TTI-buffer word of its last block is written, or
until its switch point.

A burst of the open build that arrives after the last block's input is
complete (for example one tagged with a block that has no descriptor) waits
at the head of the FIFO until the build closes, and is then dropped with the
dropped flag. The end of a build is therefore visible at the ports, and the
testbench uses such a burst to measure the build time.

A build still running at its switch point is aborted: the blocks not yet
complete go on air with their codes off, the overrun flag is set, and the
rest of that TTI's bursts are dropped as they come.

Releases 1.0 to 1.4 differ in two ways, both faults that release 1.5
repairs. The first burst of any later described block waits at the head
whatever the state of the current block, so a burst sent ahead of its turn
stops the FIFO until the switch point, and the build is aborted with the
overrun flag. And a stream whose last selected bits end past a word
boundary can lose its last staging word when the fabric sends at full
rate. After the last block the build then never closes and is aborted at
the switch point. After an earlier block the next block's stream is
shifted, so its codes carry wrong symbols and no flag is set.

Pad packets
~~~~~~~~~~~

The fabric's transfer engine pads every transfer to a whole number of its
four-word beats with pad packets. From release 1.4 a pad packet is a header
of type 6 and ``length`` payload words (0 to 255) whose contents are
ignored. The parser takes its header at once and skips its payload at one
word per ``clk`` cycle, as it skips an unknown type, and it sets no flag.
This holds whatever its other header fields hold, whether or not the timing
is set, while a build is open, and in every state of the descriptor table.
A pad never waits at the head of the FIFO.

Releases 1.0 to 1.3 treat type 6 as an unknown type. They skip it whole in
the same way, and once the timing is set it sets the malformed flag. Types
0 and 7 to 15 stay unknown in release 1.4.

====================================  =========================================
pad packet                            outcome
====================================  =========================================
just before a clear                   skipped, no flag; the clear then clears
                                      the flags of its mask
just after a clear                    skipped, no flag; the cleared flags stay
                                      clear
between two bursts of one block       skipped, no flag; the second burst is
                                      taken or dropped as it would be with no
                                      pad between them, one ``clk`` cycle
                                      later for each word of the pad
behind a packet that waits            waits behind it, as every word does,
                                      and is skipped once that packet is taken
                                      or dropped
inside ``rst_n``                      its remaining words are dropped by the
                                      fabric side, which keeps its framing, so
                                      parsing restarts on the next header
inside ``fab_rst_n``                  lost with the rest of the transfer; the
                                      sender restarts on a header after its own
                                      reset
first packet after either reset       skipped, no flag, from the first word
                                      that ``fab_ready`` takes
====================================  =========================================

Error flags
-----------

``fab_err`` holds four sticky flags, each set by the events below and
cleared by a clear packet whose mask bit is set. A flag set in the same
cycle as its clear stays set. ``rst_n`` clears all four.

===  =========  =============================================================
bit  flag       set by
===  =========  =============================================================
0    overrun    a build aborted at its switch point, a scrambling start state
                not ready at the TTI boundary, a descriptor or commit that
                came too late or for a past TTI, and in release 1.2 a TTI
                with accepted descriptors and no commit at its switch point
1    malformed  any case of the descriptor table above
2    strobe     a missing or misplaced ``tm_frame`` or ``tm_tti``
3    dropped    a burst that matched no open build, block or word position
===  =========  =============================================================

Flag timing
~~~~~~~~~~~

The flag register is in the ``clk`` domain. An event in cycle E sets its
flag there at rising edge E + 1 of ``clk``, and each flag reaches
``fab_err`` through its own two-flop synchronizer on ``fab_clk``. For a TTI
left without its commit, E is the switch-point cycle S, 1,036 cycles before
the tick of the TTI's first chip on carrier 0, so the flag is registered at
edge S + 1.

We count the rising ``fab_clk`` edges that come after ``clk`` edge E + 1.
An edge at the same instant as E + 1 does not count, because the
synchronizer still takes the old value there. ``fab_err`` changes at the
following edge:

========  ====  ==============================================================
bound     edge  reason
========  ====  ==============================================================
earliest  2     the first edge can only load the synchronizer's first flop
RTL       2
latest    3     the first flop misses the first edge when the new level
                reaches it inside its setup time, and takes it at the second,
                because the crossing's path is held to 9.3 ns, less than
                one ``fab_clk`` period
========  ====  ==============================================================

A flag therefore never shows sooner than one ``fab_clk`` cycle (12.5 ns)
after edge E + 1, and always shows within four ``fab_clk`` cycles (50 ns) of
the start of cycle E.

The cycle of a packet's event follows from the ``fab_clk`` edge that
transfers the packet's last word, when nothing waits ahead of it in the
FIFO and the packet is not held itself. The word reaches the head register
two ``clk`` edges after the write pointer's synchronizer takes it, so an
event that the word decides (a header's checks, a clear, a commit) comes in
the cycle of the third rising ``clk`` edge after that ``fab_clk`` edge, or
of the fourth where the synchronizer's first flop misses the first. A user
descriptor's last check and a burst dropped in selection come one cycle
later. E therefore begins at most five ``clk`` cycles (46.5 ns) after the
transfer, and the flag shows within 96.5 ns of it, inside eight ``fab_clk``
cycles.

``fab_rst_n`` resets the synchronizers and not the flag register. While it
is asserted ``fab_err`` reads 0000, and a flag set meanwhile, for example at
a switch point inside the reset, is kept in the register. After
``fab_rst_n`` rises, the synchronizers leave reset at the second rising
``fab_clk`` edge and ``fab_err`` shows the register again at the fourth. A
flag set shortly before the release shows at the later of that fourth edge
and its own edge from the table above.

Resets
------

======================  ====================================================
reset                   effect
======================  ====================================================
``rst_n`` alone         The clk domain restarts: no timing until the next
                        ``tm_frame``, the build and the descriptor table are
                        gone, ``smp_valid`` is low, the flags are clear. The
                        FIFO is emptied on both sides. The fabric side keeps
                        its framing and drops the words of the packet in
                        progress, so parsing restarts on a header.
``fab_rst_n`` alone     The fabric side restarts its framing, the FIFO is
                        emptied on both sides and the clk-side parser starts
                        on a header. Timing, descriptor table, build and
                        samples go on. A build whose bursts were lost is
                        aborted at its switch point. It must come with the
                        sender's own reset. A descriptor, commit or clear
                        that the reset cuts is lost whole and sets no flag,
                        so it can be sent again. The words of a burst that
                        selection took before the reset stay in its block.
                        If the rest are lost (with no flag), a copy sent
                        again from the same start word is dropped with the
                        dropped flag, as are the block's later bursts, and
                        the build is aborted at its switch point. Only if
                        selection took none of its words, for example while
                        it waited at the head of the FIFO, is the burst
                        lost whole, and its copy is then taken or dropped
                        as the burst would have been.
both                    Both of the above.
======================  ====================================================

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock, so the domain leaves reset at the second
rising edge of its clock after the reset input rises. The first edge at
which the clk domain samples ``tm_frame`` is therefore the third rising edge
of ``clk`` after ``rst_n`` rises, and a strobe before it is ignored. The
minimum assertion is 2 cycles of the
reset's own clock (``rst_n`` 19 ns, ``fab_rst_n`` 25 ns), and ``fab_clk``
must run at 80 MHz, the period for which the handshake's guard and the
bounds of this note are derived. Each side holds its request to the other
side until the other side has acknowledged it, so a short reset still
empties both sides of the FIFO. ``fab_rst_n`` changes neither the FIFO's
entries nor its write pointer. The fabric side flushes the pointer once the
clk side's acknowledge shows that the read side is held, so until then the
clk side reads on the words written before the reset, and a descriptor,
commit or clear is either read whole or cut on the clk side and lost whole.
A burst's payload words go to selection as they are read, so a cut burst
ends as the ``fab_rst_n`` row gives. A descriptor that the clk side read
whole stays in the table, and its copy sent again after the reset is
refused as a second descriptor (malformed). ``fab_ready``
rises at most 8 ``fab_clk`` cycles after the later of the two resets is
released and the handshake is done. In scan mode the synchronizers are
bypassed.

In releases 1.0 to 1.4 ``fab_rst_n`` clears the FIFO's entries and write
pointer at its assertion, while the clk side reads on for two to three
``clk`` cycles until it sees the request. A packet whose last words it has
not yet read then ends in cleared words: a carrier descriptor goes on air
with zero gains for its later slots and its copy sent again is refused as
malformed, and a user descriptor is refused as malformed.

Where requests meet
-------------------

=================================  =========================================
resource                           rule
=================================  =========================================
staging memory                     collection reads have priority, selection
                                   writes wait
window memory                      combiner reads have priority, readout
                                   writes wait
TTI buffer memory                  readout owns the set it reads, collection
                                   the other; a build never reaches the set
                                   on air, because it ends at the switch
                                   point, 896 cycles or more before readout
                                   starts on that set
descriptor table                   written only by the parser, between the
                                   window opening and the switch point;
                                   read by the units at their own switch
                                   points while frozen
flag register                      a set in the same cycle as a clear wins
=================================  =========================================
