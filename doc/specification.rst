HSDPA multicode transmit engine: specification
==============================================

The engine turns per-TTI descriptors and the coded bits of each transport
block's virtual IR buffer into four sector-carrier chip streams. It builds
each TTI into one set of TTI buffers while the other set is on air, where it
is read out, mapped to QAM symbols, weighted, spread, summed over codes and
scrambled. The block is one flat level, ``hstx``, in IHP SG13G2, at 107.52 MHz
(28 cycles a chip). What is seen at the ports is in the interface note. This
document gives the structure, the sizes and margins derived from it, and the
rules that the interface relies on.

Timing frame
------------

==================================  =========  ===========
quantity                            chips      cycles
==================================  =========  ===========
carrier-chip output interval                   7
chip                                1          28
symbol (SF16)                       16         448
slot                                2,560      71,680
TTI (subframe)                      7,680      215,040
radio frame                         38,400     1,075,200
switch point before a TTI (T_lead)  37         1,036
readout lead                        32         896
==================================  =========  ===========

All four carriers share one frame timing. Carrier c runs 7c cycles behind
carrier 0, so every event of a carrier (tick, symbol start, TTI start) comes
within 21 cycles of the same event on carrier 0. The sequencer keeps one
chip counter for carrier 0, and every unit derives its carrier's events from
it.

Units
-----

=========  ==============================================================  =====
instance   function                                                        cells
=========  ==============================================================  =====
u_in       fabric receiver, framing, asynchronous FIFO, parser,            6,000
           next descriptor table, error flags, reset handshake
u_sel      per-block set-up, second rate matching of the three streams,    7,000
           packing of the selected bits, staging writes
u_col      staging reads, bit collection, physical channel                 5,000
           segmentation, HS-DSCH interleaving, TTI-buffer writes
u_rd       TTI-buffer reads, constellation rearrangement, QAM mapping,     4,000
           window writes
u_cmb      per-code gain, OVSF spreading, sum over codes, scrambling       8,000
           with jump-ahead, rounding, saturation, sample output
u_seq      frame, TTI and chip counters, strobe checks, switch points      700
=========  ==============================================================  =====

The cell counts are the plan's estimates at eight lanes. The memory
wrappers, clock gates and synchronizers come on top, at about 1,000 cells.

Lane count
----------

The lane count L moves the size most, through the widths of selection
(4 L coded bits a cycle) and collection (L channel bits a cycle). The
whole engine was synthesized at every lane count from 4 to 8 with the same
settings, and its logic cells counted without buffers and ties:

======  ===========  ==============================================
L       logic cells  note
======  ===========  ==============================================
4       28,693
5       30,302       nearest, but misses the slowest legal mix
6       30,642       chosen
7       33,936       odd word selects in selection and collection
8       32,103       first synthesis
======  ===========  ==============================================

L = 5 comes nearest 30,000, but selection then examines only 16 coded bits
a cycle (a 20-bit window does not divide a 64-bit word), and the slowest
legal mix needs about 86,000 cycles against the 70,644 between the latest
legal commit and the switch point. That mix is the slowest one whose
parity streams are at most Nsys long, as TS 25.212's channel coding gives
them (Nsys = Np1 = Np2 = C (K + 4) before its first rate-matching stage,
which punctures parity only): 16 parity-only blocks of 2 x 43,200 coded
bits sent at the latest legal commit. The interface note accepts parity
streams up to 43,200 whatever Nsys is, and longer parity streams than
Nsys need an earlier commit. Sixteen s = 1 blocks with Nsys = Ndata - 64
and Np1 = Np2 = 43,200, for example, read 1.52 M coded bits and are still
building at the switch point when committed one slot ahead. L = 6 examines 21.3 coded bits a cycle, takes that
mix in about 65,000 cycles, builds the full-load TTI in 28,800 cycles, and
comes within 2.1% of 30,000, so the design uses it. The staging port carries 2 L / 64
= 0.19 of its cycles at L = 6 and sets no bound below L = 32.

Outline and RTL freeze
----------------------

The RTL is frozen at commit 8f45071. Its netlist holds 31,162 logic cells
(9,539 flops and 380 clock gates among them) and 2,480,999 um2 of cells and
macros. At 53% utilization and a core of 1.6:1 this gives the outline that
the floorplan now takes as fixed numbers:

==========  ====================  ==============
outline     width x height (um)   area (mm2)
==========  ====================  ==============
die         2,756.75 x 1,730.47   4.770
core        2,736.48 x 1,708.56   4.675
==========  ====================  ==============

A later RTL change needs a reason from a report, a review or a failing test,
and the outline is computed again only if the netlist's area moves by more
than the margin that the layout keeps.

Build path
----------

The build path differs from the first plan in one point, found when the
heaviest cases were worked through (see the design review). The plan
selected bits at the output of the staging memory, at the rate at which bit
collection consumes them. A block whose parity is punctured hard needs
almost all of its parity only in the last columns of bit collection, where a
selector fed from one 64-bit port cannot read it fast enough. Selection now
sits ahead of the staging memory: u_sel takes the coded bits as they arrive,
selects them, and writes only the selected bits into the staging memory,
where u_col takes them in bit-collection order.

Selection (u_sel)
~~~~~~~~~~~~~~~~~

- For each block, a set-up sequence computes from the descriptor Ndata,
  Ncol = 480 P, Nt,sys, Nt,p1, Nt,p2, the rate-matching parameters e_ini,
  e_plus and e_minus of each stream (TS 25.212, HARQ second rate matching
  stage, with r_max = 2), and Nr and Nc of bit collection. It uses a serial
  divider and takes at most 64 cycles. It runs while the previous block is
  still being selected.
- Each stream is punctured when Nt,x is less than its length X and
  repeated when it is greater, while e_ini follows the block's case
  (puncturing when Ndata <= Nsys + Np1 + Np2). The two differ only for a
  block whose parity streams differ in length by more than a bit, which the
  reference model covers with a unit test.
- Selection examines up to SEL_BITS = 4 L coded bits a cycle (24 at L = 6)
  from the word that the parser hands over. A window never crosses a word,
  so at L = 6 a 64-bit word takes three windows, 21.3 coded bits a cycle on
  average. The decision for each bit comes from
  the stream's error value at the start of the window and per-block
  thresholds, so there is no chain of error updates inside a cycle. The
  error value steps once a cycle by a fixed amount.
- Under repetition a window yields more selected bits than it examines.
  Selection then limits each cycle to SEL_BITS selected bits.
- Selected bits of each stream are packed into 64-bit words and written into
  the stream's staging region. The last word of a stream of a block is
  padded with zeros, so every block starts on a word in every region.
- A block is complete at the input once each stream has delivered its Nt
  selected bits. Selection then hands the next block record to collection
  and moves on.

Staging memory
~~~~~~~~~~~~~~

==========  ========  ======  =================================
region      words     bits    holds
==========  ========  ======  =================================
systematic  0-255     16,384  selected systematic bits
parity 1    256-383   8,192   selected parity 1 bits
parity 2    384-511   8,192   selected parity 2 bits
==========  ========  ======  =================================

Each region is a circular buffer with a write count kept by u_sel and a read
count kept by u_col, both free-running 16-bit word counts from the start of
the build. Selection writes a region only while it holds fewer words than
its size. Collection reads have priority at the port. At L = 6 the port
carries at most 172,800 / 64 = 2,700 writes and as many reads a TTI, a load
of 0.19 over the 28,800-cycle build, so the lane count is no longer limited
by the staging port (the plan's rule L x rho <= 28 no longer applies).

Deadlock freedom. Suppose collection waits at position P of a block for a
bit of stream Y, and the parser waits at the head of the FIFO for room in
region X. Every word ahead of the waiting one has a need index of at most P,
because the sender orders words by need index. The unread bits of region X
all have need indices of at least P, and, since a stream's words are in
order, all but those of its last word come before P. So region X holds at
most the selected bits of one coded word, which is at most 64 x 64 = 4,096
bits under the repetition limit Ndata <= 64 min(Nsys, Np1, Np2), plus one
padded word. That is less than the smallest region (8,192 bits), so region X
cannot be full, which contradicts the assumption.

Throughput. At full load (workload case) the blocks carry about 2.93 coded
bits for each channel bit, 506,000 bits a TTI, which selection examines in
about 23,800 cycles at L = 6, less than collection's 28,800. The systematic
region lets selection run up to 16,384 systematic bits (2,731 collection
cycles) ahead, which covers most of the hard-punctured parity at the end of
a block: the heaviest case, one block of 42,192 bits on fifteen 64QAM codes
with s = 1, needs about 3,970 selection cycles for the 84,510 parity bits of
its last 948 collection cycles, so collection waits about 300 cycles in that
block. The build of the slowest legal mix, the slowest under TS 25.212's
bound on the parity streams, is bounded by selection, at about 65,000
cycles (section Lane count).

Collection (u_col)
~~~~~~~~~~~~~~~~~~

- Collection places L channel bits a cycle in bit-collection order: column
  by column, Nr + 1 systematic bits in each of the first Nc columns and Nr
  in the rest, then the column's parity bits, alternating parity 2 and
  parity 1 over the whole block, starting with parity 2 (TS 25.212, HS-DSCH
  bit collection).
- Physical channel segmentation sends channel bit k to physical channel
  k div U, U = 1,920 (16QAM) or 2,880 (64QAM).
- Within a channel, bits go two by two to two (16QAM) or three (64QAM)
  interleavers of 32 rows and 30 columns. Each interleaver block is stored
  as its 32 input rows, two rows to a 64-bit word: row 2w in bits [29:0]
  (bit index = column), row 2w + 1 in bits [59:30], bits [63:60] zero. Block
  b of code slot k of carrier c goes to word 16 (15c + k) + w of memory b of
  the set being built. A code uses 16 words a block, 60 codes 960 words a
  memory. Only whole words are written.
- A block is complete when its last word is written. Collection keeps one
  done bit per block, cleared at each commit.
- The build is done when the last block is complete, and aborted at the
  switch point if it is not. An abort flushes the staging regions.

TTI buffers
~~~~~~~~~~~

Set A is memories 0 to 2 (u_tti0 to u_tti2), set B memories 3 to 5. The TTI
started at an even count of TTIs since reset is on set A. The set of a TTI
is built during the TTI before it and read on air in it. Readout owns the
set it reads, and collection writes the other. The build of a TTI ends by
its switch point, 1,036 cycles before it starts, and readout starts on its
set 896 cycles before it starts, so the two never meet on one memory.

On air
------

Switch points
~~~~~~~~~~~~~

=======================  ===========================  ===========================
point                    when                         what
=======================  ===========================  ===========================
commit                   descriptor set complete      build starts, scrambling
                                                      jump-ahead starts
switch point             37 chips before carrier 0's  unfinished build aborted,
                         first chip of the TTI        on-air mask latched,
                                                      descriptor table frozen
readout switch           32 chips before the TTI      readout loads its copy
                         (pass for symbol 0)          (modulation, b, mask)
carrier c boundary       carrier c's first chip       combiner loads gains,
                                                      mask and start state
table clear              32 cycles after carrier 0's  next table cleared, window
                         first chip                   for the next TTI opens
=======================  ===========================  ===========================

The on-air mask has one bit per code slot: the slot belongs to a described
user whose block was complete at the switch point. Readout and combiner both
use it, so a block that is late goes off on both. The table stays frozen
from the switch point to the clear, so readout and combiner read the same
descriptors at their own points.

Readout (u_rd)
~~~~~~~~~~~~~~

- At the start of every symbol period of carrier 0 (every 448 cycles),
  readout makes the symbols that go on air two symbols later, for all 60
  code slots: symbol m = (t + 2) mod 480 when carrier 0 is in symbol t of
  its TTI. When t + 2 passes 479 the symbol belongs to the next TTI, read
  from the next set with the next descriptors.
- For each code slot on air, one read of word 16 (15c + k) + (m mod 16) from
  memory 0 and 1 (16QAM) or 0 to 2 (64QAM) of the set gives both bits that
  each interleaver contributes to symbol m, at column P(m div 16) of the two
  rows, P being the inter-column permutation. Constellation rearrangement
  (TS 25.212) and QAM mapping (TS 25.213) give the I and Q levels.
- A symbol is stored as a byte, I level in [3:0] and Q level in [7:4], both
  signed. An off slot gets zero levels (operand isolation).
- The window memory holds the symbol of four consecutive slots of one
  carrier in one word: address {m mod 16, c, g} (four bits, two, two), slot
  4g + j in byte j; slot 15 does not exist and its byte is zero. Readout
  writes whole words, 16 a symbol period, and stalls while the combiner
  reads.
- A pass takes about 100 cycles, well inside the 448-cycle period.

Combiner (u_cmb)
~~~~~~~~~~~~~~~~

- In the six cycles before carrier c's tick for the first chip of a symbol,
  the combiner reads the carrier's four window words of that symbol into the
  carrier's symbol registers.
- At each tick it forms sum over slots of gain x level x OVSF chip for I and
  Q, multiplies by the scrambling chip, rounds and saturates, and presents
  the sample D = 6 cycles after the tick.
- Each carrier has its own x scrambling generator, stepped once a chip at
  its tick. The y sequence depends on the frame chip alone, so one y
  generator serves all four carriers and holds y(i) through every carrier's
  chip i. The Q branch is taken by a fixed mask from the same states (the
  shift of 131,072). At chip 0 of every radio frame x is
  reloaded from the state saved for the current code and y is set to all
  ones, so subframe 4, which crosses the frame, restarts the code there.
- The start state of each carrier's next TTI comes from a jump-ahead
  generator of its own, started at the commit: x is stepped n times (and
  saved, for the reload at the frame start) and then, like y, stepped to
  the TTI's first chip, 5,120 + 7,680 m chips into the frame. The longest
  jump is 8,191 + 35,840 = 44,031 steps, one a cycle, which ends well
  inside the 71,680 cycles between the latest legal commit and the TTI. A
  carrier whose jump has not ended at its boundary goes on air with every
  code off, and the overrun flag is set.
- Clock gates per carrier and per code slot hold the registers of idle
  carriers and off codes, below one carrier gate for each carrier and the
  unit gate for the rest (see Clock gating).

Sequencer (u_seq)
~~~~~~~~~~~~~~~~~

The sequencer's phase counter and strobe check run on the root clock. Its
other counters step behind a gate that opens at the end of each chip, and
its pulses behind one that opens when a pulse changes. It counts the phase
within the chip (0 to 27), the frame chip of carrier 0 (0 to 38,399), the subframe and the
symbol within the TTI, sets the timing at the first ``tm_frame`` after
reset, checks both strobes, and gives the pulses of the switch points. The
TTI buffer set on air toggles at every TTI boundary of carrier 0.

Unit interfaces
---------------

All are in the clk domain except the fabric side of u_in. Pulses are one
cycle long. Flat buses carry carrier c, slot k or block 4c + u at the lowest
index first.

Sequencer outputs
~~~~~~~~~~~~~~~~~

===========  =====  ========================================================
signal       width  meaning
===========  =====  ========================================================
valid        1      timing is set (from the cycle after T0 is sampled)
phase        5      cycle within the chip of carrier 0, 0 at its tick
chip         16     frame chip of carrier 0's current chip
subframe     3      subframe of carrier 0's current chip (chips 0 to 5,119
                    belong to subframe 4 of the frame before)
sym          9      symbol of carrier 0's current chip within its TTI
tti_set      1      TTI buffer set on air for carrier 0's current TTI
tti_start    1      pulse at carrier 0's tick of the first chip of a TTI
switch_now   1      pulse at phase 0 of chip (first chip - 37)
clear_now    1      pulse 32 cycles after tti_start
accept       1      the window for the next TTI's packets is open
late         1      between switch_now and tti_start
sym_start    1      pulse at carrier 0's tick of a chip with chip mod 16 = 0
strobe_err   1      pulse on a missing or misplaced strobe
===========  =====  ========================================================

At T0 (the cycle tm_frame is sampled high) phase and chip become 0 in the
next cycle, with valid. Between T0 and the first switch point of subframe 0
the window is open, because the engine has not seen the TTI start before.

Next descriptor table (from u_in)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ==========  ==============================================
signal            width       meaning
================  ==========  ==============================================
commit            1           pulse when the commit is taken
nt_subframe       3           subframe of the table's TTI
nt_committed      1           the table is committed
nt_car_valid      4           carrier described
nt_scr_code       4 x 13      scrambling code number of each carrier
nt_gain           60 x 12     gain of each slot, index 15c + k
nt_user_valid     16          user described and legal, index 4c + u
nt_user           16 x 61     user descriptor (hstx_pkg::user_desc_t)
================  ==========  ==============================================

Coded-bit words (u_in to u_sel)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A valid/ready stream of the payload words of bursts that u_in has not
dropped itself, one word a cycle at most. u_in drops a burst when no build
is open or its subframe is not the table's. Each word carries raw_carrier,
raw_user, raw_stream, raw_word (its index within its stream) and raw_first
on the first word of a burst. u_sel drops, at one word a cycle, a burst
whose block or start word it does not expect, and pulses ev_dropped at its
first word. build_open is high from the commit to build_done or the abort.

Staging port
~~~~~~~~~~~~

u_sel requests writes (stg_req, stg_addr, stg_data) and is granted when
u_col does not read in that cycle. u_col reads with stg_req and stg_addr and
finds the data on stg_dout two cycles later. Region counts wp_* (u_sel) and
rp_* (u_col) are free-running 16-bit word counts, reset at the commit and at
an abort.

Block records (u_sel to u_col)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A valid/ready handshake of hstx_pkg::block_info_t, one record per block in
build order, sent when selection starts the block. last marks the final
block. A build with no described block sends no record, and u_sel closes it
at once.

TTI-buffer ports
~~~~~~~~~~~~~~~~

u_col writes memory b of its build set with tti_we[b], tti_addr[b] and
tti_data[b]; build_set names the set. u_rd reads with tti_req (one enable a
memory of its set), tti_addr and read_set, and finds the words on tti_dout
two cycles later.

Window port
~~~~~~~~~~~

u_cmb reads with win_req and win_addr and finds the word on win_dout two
cycles later. u_rd writes with win_req, win_addr and win_data and is
granted when u_cmb does not read.

Events
~~~~~~

ev_overrun_sel (u_sel, at an abort that leaves a described block
incomplete), ev_overrun_cmb (u_cmb, a start state not ready),
ev_dropped_sel (u_sel) and strobe_err (u_seq) are pulses into u_in's flag
register. u_in adds its own malformed, late-packet and dropped-burst events.

Resets and clocks
-----------------

==========  ==========  ===================================================
clock       period      domain
==========  ==========  ===================================================
clk         9.300 ns    everything but the FIFO write side
fab_clk     12.5 ns     fabric receiver, framing, FIFO write side and
                        storage, error-flag output synchronizers
==========  ==========  ===================================================

The crossings are the FIFO's Gray pointers (two-flop synchronizers), the
FIFO words (read only behind the synchronized write pointer), the error
flags (two-flop synchronizers on sticky levels) and the reset handshake.
Each reset is released through its own synchronizer (hstx_rst_sync), which
scan mode bypasses. The minimum length of each reset is two cycles of its
own clock, because each side stretches its reset request until the other
side has acknowledged it.

Clock gating
------------

Gating has two levels. Every unit has a unit gate (u_cg_unit) on the root
clock, and each carrier of the combiner has a carrier gate
(u_cmb.g_car[c].u_cg_carrier). The register-bank, code-slot and flag gates
hang below them. u_in has one unit gate on clk and one on fab_clk.

- The enable of a unit or carrier gate is the OR of the enables of every
  gate below it. A register therefore sees exactly the edges that it saw
  with one level of gates, and the root tree runs only up to the unit
  gates while a unit has nothing to do.
- A register without a load condition of its own sits behind a gate that
  opens when its next value differs from the one it holds.
- The memory wrappers hang below four more gates of the same kind, one
  for each TTI set (u_cg_tti_south above u_tti0 to u_tti2, u_cg_tti_north
  above u_tti3 to u_tti5), one above the staging memory (u_cg_staging) and
  one above the window (u_cg_window). Each wrapper gives the OR of its
  three gate enables (macro, read register and read data) as
  clock_request.
- Every clock gate is sg13g2_slgcp_1, with scan_en on its test enable.

Only these registers stay on the root clocks, because they change on every
cycle or must see every edge:

=================================================  =====  ===========================
register                                           flops  reason
=================================================  =====  ===========================
u_seq.phase                                        5      counts every cycle
synchronizer stages in u_in (FIFO pointers,        36     the other clock drives them
error flags, reset handshake)
u_rst_clk, u_rst_fab                               4      reset synchronizers
=================================================  =====  ===========================

That is 45 of the 9,539 flops. The root clocks also reach the 12 unit,
carrier and sequencer gates, the four memory gates and four leaf gates of
registers that change on a few cycles of each chip or only around a reset
(u_cmb.bound_car, smp_valid and smp_carrier, and the reset handshake's
request registers on each clock). The combiner's cycle ring (ring, one bit
for each of the 28 cycles of a chip) is decoded from the sequencer's phase,
which it equals in every cycle, so that it needs no flops.

The unit, carrier and memory gates of clk are placed with the sequencer
beside the clock pins in the southwest corner. The part of the tree that
runs at idle then stays short, and each gate's long branch runs only while
the gate is open.

Memories
--------

==========  ================================  =====  ===================
instance    macro                             count  use
==========  ================================  =====  ===================
u_stg       RM_IHPSG13_1P_512x64_c2_bm_bist   1      staging
u_tti0-5    RM_IHPSG13_1P_1024x64_c2_bm_bist  6      TTI buffers
u_win       RM_IHPSG13_1P_256x32_c2_bm_bist   1      symbol window
==========  ================================  =====  ===================

Every macro sits behind a wrapper that ties the BIST inputs low and A_DLY
high, holds A_MEN low in scan mode, gates its clock when no access is
pending and registers its read data in flops (dout_q) at its pin edge, with
no logic in between. Read data is therefore valid two cycles after the
request. At the slow corner the 1024x64 gives data 7.27 to 7.41 ns after its
clock, which leaves 0.85 to 1.3 ns for the wire to these flops.

Compact outline
---------------

The compact derivative is the same netlist (RTL of commit 8f45071, L = 6,
the same synthesis and the same eight memories) in a smaller outline, since
the chip carries three engines. Its die area must be at most 3,816,000 um2,
20% under the 4,770,470 um2 of release 1.0, at 1.6:1 within 1%. Nothing
changes in the RTL, the model or the testbench.

==========  ====================  ===============  ======
outline     width x height (um)   area (um2)       aspect
==========  ====================  ===============  ======
die         2,470.40 x 1,544.00   3,814,298        1.600
core        2,449.92 x 1,519.56   3,722,800        1.612
==========  ====================  ===============  ======

The core is 5,104 sites by 402 rows, 10.08 um from the west edge and 11.34
um from the south edge. The synthesized cells and macros (2,480,999 um2)
fill 66.6% of it, against 53% in release 1.0.

Floorplan
~~~~~~~~~

Three TTI memories with two 20 um gaps take 2,393.44 um of the 2,449.92 um
core width, so each strip leaves only 56.48 um of its edge free. There is
no west corner for the fabric unit or the sequencer, and the staging
memory no longer fits turned at the band's west end: with a read-register
strip and two halos on each side it would need 884.48 um of a band that is
842.90 um high. The plan is therefore drawn again from the data flow.
Fabric words come in through a slot in the north strip into u_in,
selection writes the staging memory, collection reads it and writes the
strips, readout reads the strips and the window, and the combiner sends
the samples east.

=======  ==================  ======  ========================================
macro    lower left (um)     orient  note
=======  ==================  ======  ========================================
u_tti0   66.24, 11.34        MX      south strip, pins north
u_tti1   870.72, 11.34       MX
u_tti2   1,675.20, 11.34     MX      flush with the east edge
u_tti3   10.08, 1,190.70     R0      north strip, pins south, flush west
u_tti4   870.72, 1,190.70    R0      fabric slot west of it
u_tti5   1,675.20, 1,190.70  R0      flush with the east edge
u_stg    126.24, 548.10      R0      over u_tti0, pins south
u_win    2,220.96, 559.44    R90     band's east end, pins east
=======  ==================  ======  ========================================

- The south strip is right-justified with 20 um gaps, which leaves a 56.16
  um column at the southwest corner (46.16 um of rows inside the halo).
  The clock, reset and frame-strobe pins sit on the south edge below it,
  and the scan pins on the west edge beside it and above it. The column
  holds the sequencer and the 15 first-level clock gates (4,668 um2 of
  cells at placement in release 1.0) in 16,025 um2 of rows, and it opens
  north into the band's west edge.
- The north strip puts u_tti3 flush west and u_tti4 and u_tti5 above their
  south twins, which leaves a 76.16 um slot between u_tti3 and u_tti4. The
  72 fabric pins enter there, on Metal2 and Metal4 at 0.96 um or more
  apart on each layer (34.6 um of edge a layer). The slot's rows (56.16 um
  wide, 380.20 um from the north strip's read-register strip to the core's
  top) belong to the fabric fence.
- The staging memory lies upright over the west end of the south strip,
  60 um east of u_tti0 (STAGING_OFFSET), pins facing south. The band's
  west edge beside it keeps 106 um of rows, the column's way north. Between its read-register strip
  and u_tti0's lies a 120 um channel (STAGING_CHANNEL), where collection
  meets both pin edges. Selection writes it from the channel's east end
  and from above, over its top on Metal5.
- The fabric fence takes the slot's rows and a box under u_tti3, from the
  west edge to the slot's east side (850.64 um) and 239.28 um deep, above
  the staging memory. It is sized as before at 2.8 times the unit's
  synthesized area less the next descriptor table (80,320 um2 in 224,896
  um2). No cell stands within 12 um outside its south and east sides and
  at the slot's foot (FENCE_CHANNEL), which leaves free tracks for the
  wires that cross them. The 40 um of rows beyond that channel along the
  south and east sides take 45% of their area in global placement, so
  that the cells that connect across a side stand apart.
- The fabric clock tree's buffers belong to the fence with the registers
  they drive. The tree builder and repair leave new cells outside every
  fence, and the buffers of 232 fabric clock nets stood past the channel
  with their clock nets crossing the side.
- The buffers of the fabric inputs belong to the fence and stand in the
  slot's top rows beside their pins, and every input pin has an antenna
  diode beside it, since the fences keep the first gates of the clock,
  strobe, reset and scan inputs up to 1.3 mm from their pins. On the
  routed layout the ECO stage puts a buffer beside the pin of every input
  but the clocks whose loads lie more than 120 um away, in the sequencer's
  column for the strobe, reset and scan pins and in the slot for the
  fabric pins, so that no input's own wire inside the block runs far.
- The window memory stands turned at the band's east end with a 120 um
  channel to the east edge for the combiner and the sample pins.
- Halos stay at 10 um, macro gaps at two halos, read-register strips at 30
  um along every pin edge. Only the window memory stands turned, so the
  512x64 now takes the upright memories' Metal5 grid.

Derived figures
~~~~~~~~~~~~~~~

===========================================  ================================
figure                                       value
===========================================  ================================
rows outside the fences                      1,410,900 um2
cells outside the fences, release 1.0        751,123 um2 at placement,
                                             843,311 um2 final
density outside the fences                   53.2% at placement,
                                             59.8% final (37.4% in release
                                             1.0)
fabric slot                                  76.16 um between macros
southwest column                             56.16 um wide, 336.46 um deep
channel between u_tti0 and u_stg             120 um of rows between the
                                             read-register strips
window channel to the east edge              120 um
farthest sink from the clock pin             about 3,584 um (release 1.0:
                                             3,990 um)
===========================================  ================================

The band outside the fences reaches the placement density target of 0.60
on the final layout, against 37% in release 1.0, so congestion along the
pin edges, in the staging channel and around the fabric fence is the main
risk. The read-register strips hold about 163,000 um2 of rows at 13 to 16%
use.

The clock enters at the southwest corner and climbs the column to the
band. The farthest sinks are the read registers of u_tti5 and the combiner
at the east end. Release 1.0's tree gave 2.28 ns of insertion at the slow
corner over 3,990 um, so the shorter distances leave margin under 2.7 ns.
The first-level gates stay beside the clock pins, so every gated branch
leaves the column northward.

The grid keeps its pitches: Metal5 straps over the upright memories,
TopMetal1 straps over the whole core and over the window memory. The
chip's feed points follow from the new TopMetal1 straps (81 of each net,
648 VDD and 567 VSS points) and are written from the grid by ``make
feed-points VARIANT=compact``.

Release 1.2: overrun flag for a TTI without its commit
------------------------------------------------------

Release 1.2 is release 1.1's layout with one functional change, made as an
ECO on its final routed database. A TTI whose descriptors arrived but whose
commit never came goes on air with every code off, as before, and now also
sets the overrun flag at its switch point.

Logic
~~~~~

The new event is formed in u_in beside the flag register::

    ev_uncommitted = seq_switch & ~nt_committed & |nt_car_valid

and joins the other overrun events in ``flag_set[0]``. It needs one new
input of u_in, ``seq_switch``, the switch-point pulse that u_sel, u_rd and
u_cmb already take from u_seq.

- The table is frozen from the switch point until its clear, and the
  parser writes it only while ``seq_accept`` is high, which falls in the
  cycle of ``seq_switch``. The table that the pulse sees therefore holds
  exactly what was accepted for TTI j.
- A user descriptor is accepted only after its carrier's, and both valid
  bits are cleared together, so ``|nt_car_valid`` is high exactly when the
  table holds any accepted descriptor. The user bits are left out.
- An empty table sets nothing, a committed one sets nothing, whether its
  build ends or is aborted. A late commit still sets overrun through the
  parser, and the flag is sticky, so the two events show as one.
- The set passes the flag register's enable (``flags_en``) and u_in's
  unit clock request like every other event, reaches ``fab_err[0]``
  through the existing two-flop synchronizer, and so shows within four
  ``fab_clk`` cycles. A clear in the same cycle loses to the set.
- ``rst_n`` empties the table and stops the timing, so no switch point
  comes until the next ``tm_frame``. ``fab_rst_n`` keeps the table, so a
  TTI whose commit was lost to that reset sets the flag at its switch
  point.

No flop is added. The RTL change is ``eco/rtl.patch``.

Netlist change
~~~~~~~~~~~~~~

The patched RTL is synthesized as the release was. ``flow/eco_derive.py``
compares that netlist with release 1.1's routed netlist endpoint by
endpoint (register, clock-gate and memory inputs, output ports), with
``scan_en`` and ``scan_mode`` held low. The combinational checker (ABC's
fraig on a miter of both netlists) proves every endpoint equal but three:

=====================================  ==================================
endpoint                               reconnected at
=====================================  ==================================
u_in.flags_q[0] D                      the same pin
u_in.u_cg_flags GATE (flags_en)        the same pin
u_in.u_cg_unit GATE (unit request)     the input of the two inverters
                                       that drive the 1.2 mm wire to the
                                       gate beside the clock pin
=====================================  ==================================

From each of them the script walks back through the new netlist and takes
a layout net wherever the checker proves that one carries the same
function, so only logic that the layout lacks is copied. On release 1.1
that is 12 cells (three of u_cg_unit's request tree, nine of the flag
logic), fed from 21 existing nets: the four ``nt_car_valid`` bits,
``nt_committed``, ``seq_switch`` (from one of its buffered copies),
``u_sel.open_q``, ``u_cmb.ev_overrun``, ``seq_clear`` and twelve nets of
u_in's flag and request logic. Only nets that the checker proved are
named, and nets that a held test input reaches are never taken, since they
equal the new logic only while the input is held.

The old drivers of the three pins stay in place, since no start cell may
be removed. The cone that computed the old flag and enables
(``u_in._0788_`` to ``u_in._0794_`` and u_cg_unit's old request gates)
then drives nothing that is observed. It still switches with its inputs,
which the power figures include, and its stuck-at faults can no longer be
tested, which the scan test of release 1.2 must leave out.

Placement, routing and goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Each new cell goes to the free sites nearest the centre of the cells it
  connects to, in rows where only fill cells stand, within 40 um, starting
  where a fill cell starts, outside placement blockages and under no clock
  wire on Metal1 or Metal2, and joins the fence group of the region it
  lands in. A cell under a clock wire blocks the way to its pins, and the
  router then moves the clock net. The fill cells it covers are the only cells removed. At most
  seven sites of the last one stay open, and up to three fill cells
  (fill_4, fill_2, fill_1) close them again. Every start cell keeps its place and master, and the clock tree
  is not touched.
- Only the nets whose pins changed lose their wires and are routed again,
  incrementally, and the new global route is judged on its own overflow.
  That is 12 new nets, 21 nets with a new load and 3 nets that lost one.
- The flag logic lies in u_in's corner of the fabric fence (around x =
  650 to 710 um, y = 930 to 955 um), beside the flag register and the
  table, so its new wires are short. ``seq_switch`` is taken from the
  buffered copy nearest the new cells.
- Paths touched: u_seq.switch_now and the table flops to flags_q[0] and to
  the enables of u_cg_flags and u_cg_unit, all inside clk. The u_cg_unit
  enable keeps its long wire and its inverter pair. The new paths are two
  to four gates long between registers of one clock, so neither setup nor
  hold repair is planned. The ECO stage times the layout before and after
  and fails on any miss.
- The sign-off configuration of the ECO keeps the locked limits and adds a
  frozen table whose start is release 1.1's final DEF (ports, pins, pin
  order, outline, placement, clock tree). Its goals, set here before the
  first ECO run, bound ``cells_moved`` at 0, ``cells_added`` at 48 (the 12
  cells and up to three fill cells after each) and
  ``nets_rerouted`` at 60 (the 36 touched nets and room for the
  neighbours that the detailed router moves), and keep the die-area goal
  of 3,816,000 um2.

Clock gating, scan and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag register and u_in stay behind their gates, whose enables the
change widens, so the share of gated flops is unchanged. There is no new
flop, so the eight chains and their order stay. The flag crosses to
``fab_clk`` through its existing synchronizer, and every new path lies
inside clk.

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2's function laid out afresh in release 1.1's
outline, pins and floorplan, with clusters of spare cells spread over the
logic so that a later fix can be made in the metal layers alone. The RTL,
model and testbench are release 1.2's patched copy. The patched RTL is
synthesized in full with release 1.1's settings and L = 6, so release
1.2's dead cone is gone: 30,955 logic cells against 31,162 in release 1.1
and 31,174 in release 1.2 (its 12 new cells on top of release 1.1's).

Macros, the fabric fence and its channel, the pin buffers and diodes, the
power grid and the clock structure are release 1.1's. The spares are no
part of the engine. The logic cell count, the utilization, the gating
share and the power are given with and without them, and the size of the
engine is always the count without them. The plan below was reviewed
before its first layout (review rows SP1 to SP9).

Mix
~~~

The mix follows the synthesized netlist's own histogram (logic cells,
buffers and ties aside), with every kind that a small change of control
logic needs:

==============================  =======  =====  ==============================
cell                            netlist  share  spares in a cluster
==============================  =======  =====  ==============================
sdfrbpq (scan flop with reset)  9,539    30.8%  2 (sdfrbpq_1)
a22oi_1                         4,431    14.3%  1
o21ai_1                         2,772    9.0%   1
inv_1                           2,747    8.9%   2, and 1 inv_4
nand2_1                         2,295    7.4%   2
nor2_1                          1,497    4.8%   2
a21oi_1                         1,035    3.3%   1
xnor2_1 (xor2_1 490)            1,011    3.3%   1
nand3_1, nor3_1                 281,292  1.9%   1 each
and2_1                          462      1.5%   2
or2_1                           423      1.4%   1
mux2_1                          3        0.0%   1
buf_1, buf_4 (buffers)          2,295    n/a    1 each
dlygate4sd3_1 (hold buffers)    n/a      n/a    1
tiehi (constant one)            1        n/a    1
antennanp (diode)               n/a      n/a    2, unconnected
==============================  =======  =====  ==============================

That is 22 gates and flops, a tiehi and two diodes, 25 spares a cluster.
The mux2 is rare in the netlist and stays for the select logic that a
later fix tends to need. The delay cell mends a hold miss that a change
makes, and the diodes mend an antenna fault of a long new wire, since a
metal-only change cannot add either. Kinds that the mix lacks are built
from it: a four-input gate from two-input gates and and2, an inverted
input from inv_1. Release 1.2's change of 12 cells (nand2 2, inv 1, nor4
2, nor3 3, nand2b 1, nand3 1, xor2 1, nand4 1) maps onto 24 spares: nand2
5, inv_1 3, nor2 7, and2 5, or2 3 and xnor2 1, so it draws on four or
five clusters.

Every spare input is held low by a tie cell of its own cluster
(sg13g2_tielo, the hold ties), and no spare output is connected. The
Liberty fanout limit of 8 sets the hold ties: the mix has 51 inputs, so
seven hold ties, dealt the inputs in turn (seven or eight each). A cluster
is 32 cells, 103.68 um of cells in three rows, 35.04 x 11.34 um.

Spacing
~~~~~~~

The reach of a spare is set by the wire it adds on the tightest paths at
the slow corner. On release 1.2's layout the tightest setup paths end at
clock-gate enables (u_col.u_cg_unit, +0.727 ns) and at the read registers
of the memories (+0.739 ns); the read paths are wire alone and never take
a spare. A change of control logic lands on a gate enable, as release
1.2's did. From the slow Liberty, with 0.173 fF and 2.07 ohm a micron of
wire:

===============  =====================  ======================
cell             delay at 5 fF          added per 100 um wire
===============  =====================  ======================
inv_1            0.122 ns               0.12 ns
nand2_1          0.170 ns               0.15 ns
a21oi_1          0.215 ns               0.17 ns
buf_4            0.247 ns               0.023 ns
===============  =====================  ======================

We allow a spare gate 0.3 ns of added wire on such a path, which leaves
0.4 ns of the 0.727 ns for the gate delays of the change itself. A
nand2_1 driving 200 um adds 0.29 ns, so every synthesized logic cell must
lie within 200 um (Manhattan, from the cell's centre to the centre of the
cluster) of a complete cluster. A longer run goes through the cluster's
buf_4. The budget covers one leg only. A change that chains several
spares, or whose own registers lie far apart, must be timed as a whole,
and the finder below gives each leg. Release 1.2's loads lay 310 um to
1.2 mm apart, so no single cluster serves a change of that kind.

The count follows from the reach. At least 2% of the logic cells (620
gates and flops) must be spares, which is 29 clusters. The clusters are
first shared among the units in proportion to their cells, 35 in all, and
more are added where a cell lies farther than the reach. At placement the
reach is held to 180 um, since repair, the tree builder and legalization
still move cells afterwards. On release 1.3's layout (runs 39 and 40) that
gives 78 clusters, 1,716 gates and flops (5.5% of the logic cells) and
2,496 cells with the ties and diodes, 30,570 um2.

Placement
~~~~~~~~~

``flow/spare_cells.tcl`` (stage 5_spares) runs after global placement and
scan stitching, and ``flow/spare_plan.py`` plans the clusters:

- The reach counts the cells that synthesis made. Repair, hold and port
  buffers, which a change never lands on, are left out.
- Each unit (u_seq, u_in with its FIFO and tables, u_sel, u_col, u_rd and
  u_cmb) is found by the module path in its cells' names, its clock gates
  aside, since the first-level gates stand beside the clock pins. Its
  clusters stand at the centres of a k-means split of its cells' places
  (Manhattan distance, the first centre the cell nearest the unit's mean,
  each next one the cell farthest from those chosen). A cell that global
  placement left over a macro counts from the nearest point of a row.
- Then, while any synthesized cell lies farther than 180 um from every
  cluster, a cluster is added at the farthest one.
- A cluster takes the free spot nearest its target: three adjacent rows
  (so never in a macro halo, where rows stop), outside placement
  blockages (so never in the fence channel), 60 um or more from every
  signal pin and 40 um from the fabric fence's south and east sides, 2 um
  from the next cluster, and wholly inside the fence of its target or
  outside all fences. The pin keep-out holds the band where
  the port buffers and their diodes stand: a diode must lie within 30 um
  of its pin, and the buffers take the rows behind it. A cluster inside a
  fence joins its group.
- The spares are FIRM, so that repair, the tree builder and legalization
  leave them in place, and dont_touch with their hold nets, so that repair
  neither sizes, removes nor buffers them.

Settings that differ from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three layout settings differ from release 1.1's, each for a cause found on
a layout of release 1.3 (run records of runs 32 to 39):

- Placement and tree repair keep 0.4 ns of setup margin (0.05 ns in
  release 1.1) and no wire runs more than 600 um before a buffer. With
  release 1.1's pins, u_seq's paths to u_cmb's unit gate enable ran 1.3 mm
  from x1 inverters and ended at +0.33 ns, which leaves no room for a
  spare leg of 0.3 ns.
- The rows beyond the fabric fence's channel along its south and east
  sides take 40% in global placement (45%), and no cluster stands within
  40 um of those two sides. The flow's route of the patched netlist
  otherwise reached full usage on single gcells of the fence's sides.
- Stage ``1_pins`` puts every signal pin where release 1.1's floorplan
  did, since pin placement follows the netlist.

Flops, scan and clocks
~~~~~~~~~~~~~~~~~~~~~~

Spare flops are clocked by nothing: their clock, data, scan and reset
inputs are all held low, so each sits in reset with Q at 0. A spare flop
behind a clock gate held off would make 156 more sinks spread over every
cluster, and each branch would lengthen the tree that runs at idle. A
change that takes a spare flop joins its clock pin to the nearest leaf net
of the gated clock that its unit uses and its reset to the unit's reset,
and sign-off then times the one new sink, hold on that leaf included.

A change that needs state can be made in the metal layers alone on this
layout. ``make spare-flop-trial VARIANT=spare`` joins spare_01_k00 to a
gated leaf of u_sel's clock (fanout 7 to 8), a reset net of u_sel and its
cluster's or2, with no cell changed, no router violation and no Metal1
wire. The new sink arrives at 2.172 ns at the slow corner, inside clk's
spread, and the clock check's insertion and skew are unchanged (run
record Spare flop trial). Sign-off's frozen check then fails only its
clock tree item, on the new sink. The sign-off of such a change must
freeze ports, pins, pin order, outline, placement and base layers with no
exception, since an exception applies to every kept item, and leave the
clock tree out. In its place the change must show the tree's cells and
places unchanged, only the chosen leaf net rerouted, no joined net over 8
loads, and the clock check within 2.7 ns of insertion and 0.6 ns of skew
at every corner.

Spare flops are in no scan chain. They hold nothing to test, and a chain
through them would be cut by the change that takes one. A flop taken into
use stays out of the chains unless that change also splices it into the
nearest chain.

- The stages' constraint check and the clock check leave a spare flop's
  clock pin out only while a tie cell drives it (``SPARE_FLOP_PINS``), so
  a flop that a change takes into use is checked like any other.
- The gating share counts the logic flops, and gives the spare flops
  apart and the share with them counted as ungated.
- The scan shift covers the eight chains of logic flops. The four-state
  reset run reads the final netlist, spares included, whose flops hold
  Q at 0 from their held reset. The random-start resets run on the RTL,
  which has no spares.

Idle power
~~~~~~~~~~

Release 1.3 draws 0.916 mW of standard-cell power at idle, 14.1% of full
load, against 0.885 mW (13.6%) in release 1.1. Almost all of the 0.031 mW
is the root clock tree between the clock pins and the first-level gates and
ungated flops, which grew from 49 to 61 buffers (0.388 to 0.419 mW). In
release 1.3's layout u_in's synchronizers and reset handshake, which are
ungated, lie along the west edge, so the root trees reach farther and
branch more. That tree runs at every operating point, so one carrier and
full load rise by the same amount. The spare cells add 0.0004 mW of
leakage, and the resynthesized flops and logic 0.0005 mW net (``make
power-share`` on run 28's layout and run 40's power runs, run record Idle
power of release 1.3). Which change of release 1.3 moved those flops was
not laid out alone.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later change may touch Via1 and the layers above it. The spares' pins
are on Metal1, and their hold nets reach them through Via1 from Metal2
and up (no Metal1 wire on any hold net of the layout), so cutting a tie
and joining a spare changes Via1 to Metal5 only. Front-end layers, Cont
and Metal1 stay, as do TopMetal1 and TopMetal2, which carry only the grid.
A change clears dont_touch on the spares and nets it takes, may not size
or add cells, and keeps the tree's cells. Its sign-off configuration
freezes the base layers against release 1.3's final DEF.

Checks
~~~~~~

- ``make spare-check VARIANT=spare`` reads the final DEF and reports the
  spares by kind and cluster, free or used, and the largest distance from
  a synthesized logic cell to a complete cluster. It fails on a spare
  input not held by a hold tie of its cluster, a hold tie over the fanout
  limit or driving anything but spares of its cluster, a spare output
  with a load, a free diode on a net, a spare not FIXED where the plan put
  it, a cluster short of a kind, or a logic cell beyond 200 um.
  ``make spare-check-trial`` plants one fault of each kind in copies of
  the DEF and passes only if the check fails on each.
- ``make spare-find VARIANT=spare SPARE_REQUEST=FILE`` takes cell kinds,
  counts and the pins they must reach, and lists the nearest free spares
  with each leg's wire and the delay that an x1 gate adds over it, marking
  a leg over the reach. ``tests/spares/release12.txt`` is release 1.2's
  change remapped onto the mix, with the registers it reads and its three
  loads in the new layout.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The release's own configuration includes the locked limits unchanged,
keeps the die-area goal of 3,816,000 um2, and adds a frozen table whose
start is release 1.1's final DEF, with ports, pins, pin order and outline
kept. The planted fault of release 1.2 (the flag set at the table clear)
must fail the bench here too.

Release 1.4: pad packets
------------------------

Release 1.4 adds the pad packet of the interface note (type 6, skipped
whole with no flag) as the change that release 1.3's spares were placed
for. It is an ECO in the metal layers alone on release 1.3's final routed
database, with the base layers, the clock tree and the pins frozen. The
RTL, model and testbench are release 1.3's patched copy with the patches
of ``eco/pad/`` applied after release 1.2's. ``rtl/``, ``tb/`` and the
release 1.3 build stay as they are.

Logic
~~~~~

In the parser a header of an unknown type sets the malformed flag once
the timing is set. The RTL change (``eco/pad/rtl.patch``) decodes type 6
and leaves it out of that term. A pad header is neither timed nor a
clear, so it never waits, is never taken as a descriptor and never
clears a flag. The only outcome that changes is the malformed set of a
pad header, which is now 0.

The synthesis of the patched RTL (30,976 logic cells) is compared with
release 1.3's routed netlist by ``flow/eco_derive.py``, as in release
1.2. Two endpoints differ: ``u_in.flags_q[1]`` D and the flag gate's
enable (``u_in.u_cg_flags`` GATE). Walked back through the new netlist,
they need 18 new cells (nand4 2, nand2b 2, nor4, a221oi and ten smaller
gates), since synthesis rebuilt the flag logic. The mix has no nand4,
nor4 or a221oi, and holds one nand3 and one a22oi a cluster, so that
patch would take well over 18 spares from several clusters.

We write the patch by hand at the endpoint instead, and prove it against
the synthesis. The 18-cell patch that ``make pad-derive`` writes is kept
as the record of what synthesis changed and is not used. While the head
word is a pad header the malformed flag keeps its value, and otherwise it
takes release 1.3's next value::

    pad_header = head[64] & ~head[63] & head[62] & head[61] & ~head[60]
    flags_d[1] = pad_header ? flags_q[1] : flags_d_1p3[1]

- The decode leaves out ``head_valid``. With the head word not valid no
  event and no clear reaches the flags, so release 1.3's next value is
  already ``flags_q[1]``.
- The flag gate opens where any flag's next value differs from the flag
  (``flags_en``). Its xnor for flag 1 (``u_in._0789_``) moves from the
  old next value to the mux output, so the enable is the new RTL's
  exactly and the gate stays shut on a pad.
- Three spares: a nand3 (head bits 64, 62, 61), a nor3 (the nand3, head
  bits 63 and 60) and a mux2 ahead of the flag's D pin, whose old net
  becomes the mux's A0 input. Two pins move: the flag's D pin and the
  xnor's B pin, both to the mux output. No layout cell is left driving
  nothing.
- Bit 62 is read from its buffered copy (``rebuffer2516``), whose loads
  stand beside the parser, and the other bits from the head register's
  own nets, whose loads stand there too.

The patch is ``eco/pad/spares.txt``. ``flow/eco_prove.py`` applies it to
release 1.3's routed netlist and proves every endpoint against the new
synthesis with the combinational checker (``make pad-prove``). An
endpoint that differs is proved again as the next state of each register
behind it (D where its clock gate opens, Q where it stays shut). With the
xnor moved, all 31,951 endpoints are equal. A first form of the patch
left the xnor on the old next value: the prover then found the flag
gate's enable different and the four flags' next states equal, but the
equivalence checker found no answer within its 300 s budget.
``make pad-prove-trial`` plants a wrong wire (bit 59 for bit 60) and
passes only if the proof fails.

Spares and reach
~~~~~~~~~~~~~~~~

``make spare-find`` with ``--one-cluster`` chooses the spares from the
request ``tests/spares/release14.txt``. A pin given as ``near:`` counts
from the nearest pin of its net, where a new wire can join it. The
finder takes the cluster that holds every kind asked for and has the
shortest longest leg, so the wires between the three spares stay inside
one cluster:

==========  ============  ========  ======================================
cell        spare         leg (um)  reaches
==========  ============  ========  ======================================
nand3_1     spare_18_k14  124       head bits 64, 62 (copy), 61
nor3_1      spare_18_k15  118       head bits 63, 60
mux2_1      spare_18_k17  197       old D net (175), flag Q net (171),
                                    flag D pin (197)
==========  ============  ========  ======================================

Every leg is within the 200 um reach. The mux sits on the flag's D path
with two legs, from the old D net's driver (a nand3_1) and to the D pin,
and its output also feeds the flag gate's enable through the moved xnor.
The stage reports the slack of every path through the three spares at
each corner, and sign-off times them whole.

Reach with spares in use (review row SP4 of the spare plan) is judged in
two ways:

- Every synthesized logic cell must lie within 200 um of a cluster that is
  complete or in use, as before.
- Kind by kind, every logic cell must have a free spare of that kind
  within 200 um, and within 300 um for a kind that a change has taken
  from a cluster. Beyond 200 um the leg goes through the buf_4 of the
  spare's own cluster, whose 0.247 ns and 0.023 ns per 100 um make 300 um
  cost 0.32 ns, the budget of a direct 200 um leg. A weak kind (nor3_1,
  about 0.33 ns per 100 um at the slow corner) drives any leg longer than
  a few tens of microns through that buf_4 as well. A change whose path
  has two legs or more is timed as a whole, as release 1.4's is.

On release 1.3's layout with the three spares in use, nand3, nor3 and
mux2 reach 253, 255 and 255 um, at 75, 73 and 57 logic cells beyond 200
um. Every other kind stays within 185 um.

Wires and masks
~~~~~~~~~~~~~~~

Stage ``12_pad`` (``flow/pad_eco.tcl``) starts from release 1.3's final
database as make rebuilds it. Make first compares the final DEF's sha256
with release 1.3's (``flow/pad_start.sha256``) and stops on a mismatch.
The stage then:

- checks first that the database it reads writes release 1.3's DEF,
  byte for byte;
- clears dont_touch on the three spares and the nets it changes, cuts
  their inputs from the hold ties and joins them, and moves the flag's D
  pin and the xnor's B pin to the mux output;
- routes every net that gained or lost a pin again, incrementally, with
  the clock nets routed first so that the new wires give way to them;
- mends an antenna fault of a rerouted net with the free spare diode
  nearest the pin that breaks the ratio, of any cluster;
- fails if a cell is added, removed, moved or resized, if any clock net's
  wire differs, if more nets are rerouted than the goal below allows, if
  the router or the antenna check leaves a violation, if slew, load or
  fanout violations rise, or if setup or hold misses at any of the three
  corners in either mode (the router's extraction with sign-off's rules).

The change may touch Via1 to Metal5. The spares' pins are on Metal1 and
are reached through Via1, so Metal1 and every layer below it, TopVia1,
TopMetal1, TopVia2 and TopMetal2 must stay. Each new Via1 lands inside a
pin's own Metal1, so the merged Metal1 does not change. ``flow/gds_layers.py``
(``make mask-compare``) compares release 1.3's and release 1.4's GDS
layer by layer, on the merged shapes of each layer and on the top cell's
instances, and fails on a difference outside Via1 to Metal5 or on any
placed cell that differs.

Power
~~~~~

The patch adds three gates to the flag logic and no flop, and the flag
gate opens no more often than in release 1.3. ``make power-share-diff
VARIANT=pad`` against run 40's power runs puts release 1.4 within 0.0002
mW of release 1.3 at every operating point (full load 6.519 mW, idle 14.1%,
one carrier 25.6%; run record of run 42). The workload runs send no pad,
so the spares' own switching at a padded fabric rate is not in those
figures.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hstx_pad.toml`` includes the locked limits unchanged, keeps the
die-area goal, and adds a frozen table whose start is release 1.3's final
DEF, with ports, pins, pin order, outline, base layers and the clock tree
kept, and TopVia1, TopMetal1, TopVia2 and TopMetal2 listed as unchanged
layers. Sign-off's frozen check counts a via on both of its layers, so a
new Via1 on a spare's Metal1 pin counts as a Metal1 change even where the
merged Metal1 stays as it was. With Metal1 listed, the check failed on the
9 Via1 that the ECO lands on Metal1 pins, as it did on the 3 of the
metal-only trial. A metal-only change on this kit always lands Via1 on
Metal1 pins, so Metal1 is held by the mask comparison instead, which fails
on any change of the merged Metal1. Its own goals:

==============  =====  =================================================
figure          bound  reason
==============  =====  =================================================
cells_added     0      a metal-only change
cells_removed   0      fill stays
cells_resized   0      spares keep their masters
cells_moved     0      base layers frozen
nets_rerouted   40     the 3 spares touch 16 nets (5 head-bit nets, the
                       flag's D and Q nets, 3 new nets and 6 hold nets);
                       release 1.2's ECO moved 16 nets that it did not
                       touch, and the metal-only trial none
==============  =====  =================================================

A planted fault of the new logic (the pad decode reading a pad as type 7)
must fail the bench.

Release 1.5: design repairs
---------------------------

Release 1.5 is release 1.4's function with three repairs of the RTL
(design review, rows M1, M2 and M4), laid out afresh as release 1.3 was:
release 1.1's outline, pins and floorplan, with the spare clusters. The
RTL, model and testbench are release 1.4's patched copy with the patches
of ``eco/mend/`` applied after release 1.4's. ``rtl/``, ``tb/`` and the
builds of releases 1.3 and 1.4 stay as they are.

The repairs cannot be made in the metal layers. The FIFO's 1,040 entry
flops and its write pointer lose their reset, which joins 1,050 reset pins
to a tie net in place of the fabric reset, and the handshake gains a flop.
The patched RTL is therefore synthesized in full with release 1.1's
settings and L = 6 (30,887 logic cells against 30,955 in release 1.3) and
laid out from the floorplan on.

Pending last word
~~~~~~~~~~~~~~~~~

Each stream of the packer holds its partial staging word in a packing
register. When the stream's last selected bits end past a word boundary,
the take that writes the full word marks the remainder pending, and the
remainder goes out as the stream's last word in a later cycle without a
word of its own (a flush), once the write queue has room and no stream of
lower index is pending. The windows of the stream's last word that come
after its last selected bit still reach the packer and carry no bit. In
releases 1.0 to 1.4 each such take wrote the pending flag from its own
result, which is 0, so the word was lost unless the flush came in that
same cycle. Whether it came depended on the fabric's rate, since the write
queue fills when collection's reads take the staging port. The remainder
then stayed in the packing register, which a block's load does not clear,
and went at the front of the same stream's first word of the next block.

In release 1.5 a take keeps the pending flag it finds. A stream that has
delivered its Nt bits takes no more bits until the next block's load, and
the load waits for the pipeline to empty, which includes every pending
flush, so a kept flag always ends in its flush and the packing register
is empty at every load.

Fabric reset of the FIFO
~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.4 ``fab_rst_n`` cleared every FIFO entry and the
write pointer at its assertion. The clk side sees the fabric side's request
only after its two-flop synchronizer, two to three ``clk`` edges later, and
until then it loads the head register from entries that now read as zero,
and it synchronizes a Gray-coded pointer that changed in several bits at
once. In release 1.5 the entries and the write pointer have no reset, and
the fabric side writes nothing while its request is high. The sequence is:

======================================  =======================================
step                                    effect
======================================  =======================================
``fab_rst_n`` falls                     the fabric side's request rises and
                                        ``fab_ready`` falls; pointer and
                                        entries keep their values, and the
                                        clk side reads on
clk side sees the request               its read pointer goes to zero, its head
                                        is dropped and the parser restarts on
                                        a header; it now holds its read side
fabric side leaves reset and sees the   the write pointer is flushed to zero
acknowledge                             in that cycle and the next
one ``fab_clk`` cycle later             the request falls, and ``fab_ready``
                                        rises once no other request is high
clk side sees the request fall          it releases its read side
======================================  =======================================

The pointer settles a whole ``fab_clk`` cycle (12.5 ns) before the request
falls, and both cross through two-flop synchronizers, so the clk side sees
the flushed pointer no later than the fall of the request. A request of the
clk side (``rst_n``) alone flushes the pointer as before, while the clk
side is in reset or holds. Power-up needs no reset of the pointer, because
the clk side holds until the first handshake has flushed it. The crossing
from the entries to the head register is now qualified without exception,
since an entry is read only after the synchronized write pointer has
passed it and no reset changes an entry or the pointer while the read side
may read. ``fab_ready`` rises one ``fab_clk`` cycle later after
``fab_rst_n`` than in release 1.4, still inside the interface note's 8.

``rst_n`` still clears the read pointer at its assertion while the fabric
side reads it for its full flag (review row M5). Until the fabric side
sees the request, a wrong full flag can only admit words that the same
reset drops with the FIFO, and the fabric side flushes its write pointer
before the clk side reads again, so no data is lost that the reset does
not drop.

Bursts of a later block
~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 to 1.4 the first word of any burst of a later described
block waited at the head whatever the state of the block being selected,
so a burst of block 1 inserted among block 0's bursts stopped the FIFO
until the switch point. In release 1.5 it waits only when it belongs to
the next block in build order (the first described block before the first
switch, from the cycle after the commit) and the current block is complete
at the input, or no block is selected yet, or words already taken are
still in selection. The last condition is the one that the last block's
bursts already had: the packer's done flags rise only when the last words
have left the pipeline, so a burst that arrives just behind the current
block's last word waits for them instead of being dropped. A held burst
adds no stall of its own, because the pipeline is in order and a word
stuck in it already stops every word behind it. Every other burst that
selection does not take is dropped with the dropped flag.

Layout
~~~~~~

With release 1.3's settings the first layout of the patched netlist went
one track over the reduced capacity of one vertical gcell edge at global
route, below the staging memory's southeast corner, and with a lower Metal4
reserve alone one horizontal edge beside it. That corner is where the
memory's pin nets along its read registers meet readout's wires and three
clock branches that pass the memory's east end from the south, and its
gcells hold no cell. Release 1.5 holds a 15 um strip along the memory's
east edge to 35% in global placement and keeps 0.1 of Metal4's tracks for
detailed routing (``flow/mend.mk``). The run records of runs 44 and 45
give the layouts.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/hstx_mend.toml`` is release 1.3's configuration on release 1.5's
build: the locked limits unchanged, the die-area goal, and a frozen table
that holds ports, pins, pin order and outline to release 1.1's final DEF.
Its crossing entry for the FIFO gives the reason that the repair makes
true. Three planted faults, each undoing one repair in the patched copy,
must fail the bench. The bench runs that the repairs add (``eco/mend/``)
must fail on release 1.4's RTL, which ``make mend-bench-trial
VARIANT=mend`` checks.
