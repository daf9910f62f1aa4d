Design review
=============

The plan was reviewed before design work by readers who had no part in it
and worked concrete cases through it. A second set of cases came from a
later reading of the plan, and further findings from the project's own work on the
specification. Each row gives the failing case, its severity, the fix (or
the reason for none) and the run or test that covers it. The status column
says whether that run exists and passes at the commit named in the README.
The rows of each table carry a prefix of their own (R, S, L, C, K, D, E,
G, F, H, SP, P, B, J, M, N), which the other documents use to name them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A 42,192-bit block on fifteen 64QAM codes has Nr = 5 and Nc = 6,255,
       so its first 4,691 cycles take systematic bits only. Parity sent in
       proportion fills staging and blocks the systematic bits behind it.
     - serious
     - Selection moved ahead of the staging memory, which now holds only
       selected bits, and the sender orders the words of a block by need
       (specification, Build path). Deadlock freedom is shown there.
     - bench run workload; bench run mixed (27,952-bit 16QAM block)
     - passes
   * - R2
     - The TTI-buffer layout assumed 32-bit interleaver rows, so symbol 15
       of block 0 read the wrong input bits.
     - serious
     - Each interleaver block is stored as its 32 rows of 30 bits, two rows
       to a word, 16 words a block, block b of every code in memory b.
     - model interleaver test; bench run workload
     - passes
   * - R3
     - All 60 codes change symbol within 21 cycles, and one carrier needs 60
       window reads in 49 cycles from one port.
     - minor
     - One window word holds one symbol of four slots of a carrier, so a
       carrier reads four words a symbol (16 a symbol boundary).
     - bench run workload
     - passes
   * - R4
     - The 720 gain bits would cross 2.4 mm of the band from u_in.
     - minor
     - Each consumer keeps its active copy, loaded from the next table at
       its own switch point.
     - placed layout of run 03 (gains and symbols placed inside u_cmb)
     - passes
   * - R5
     - One latency figure a run lets a change from 6 to 7 cycles at a TTI
       swap pass.
     - minor
     - Every run prints the least and largest latency over all its samples
       and fails on any change.
     - every bench run that sends samples
     - passes
   * - R6
     - s = 0 with Nt,sys = 720 needs the whole systematic stream in the
       first 540 cycles while proportional bursts fill staging with parity.
     - serious
     - As R1: need-ordered words, selected bits in staging, and no
       systematic stream when Nt,sys = 0.
     - bench run ratematch (s = 0 with Nt,sys = 0, 1, 720, 7,199; s = 1
       with Nc = Ncol/2)
     - passes
   * - R7
     - Nothing discards coded bits, so a lost commit, an overrun or rst_n
       alone blocks the stream for good.
     - serious
     - Bursts carry subframe, block, stream and start word, and are dropped
       at full rate when no open build expects them. A build is aborted at
       its switch point, and the next table is cleared at each TTI.
     - bench runs reset_clk and errors (missing commit, stall past the
       deadline)
     - passes
   * - R8
     - rst_n during word 21 of a 64-word burst leaves the fabric resuming at
       word 21, which the reset parser reads as a header.
     - serious
     - Framing is tracked on the fab_clk side and reset only by fab_rst_n.
       After rst_n alone the rest of the packet is dropped, so the parser
       restarts on a header.
     - bench run reset_clk (every word position of each packet type)
     - passes
   * - R9
     - A carrier idle for a TTI comes back with stale scrambling state when
       its code has not changed.
     - serious
     - Every described carrier's start state is computed by jump-ahead for
       every TTI and loaded at its boundary. The sequencer is ungated and
       the OVSF index comes from the common chip counter.
     - bench run mixed (idle TTI between active ones, across a frame start)
     - passes
   * - R10
     - Error flags, the staging port rule and the latest legal commit were
       loosely defined.
     - minor
     - Flags are cleared per flag with set winning. The staging port rule is
       gone with R1's fix. The latest legal commit is one slot before the
       TTI.
     - bench runs errors and latest
     - passes
   * - R11
     - u_in's 6,000 cells need about 116,000 um2 before scan, more than the
       330 by 336 um northwest corner.
     - serious
     - u_in takes the corner and the north part of the band's west end at
       no more than 65% density; staging moves to the south part.
     - runs 01 and 03 (density map round u_in; densest bin 0.59)
     - passes
   * - R12
     - The locked cell limit is twice the estimate, so the size check
       passes 90,000 cells.
     - minor
     - Not changed, because synthesis settings alone move a count by half.
       The planned size is held by the project's own count at the first synthesis,
       and the lane count is set to come nearest 30,000.
     - trial synthesis cell count table (specification, Lane count)
     - passes
   * - R13
     - The sign-off command's clock latency counts only registers and leaves
       out the memories' clock pins.
     - minor
     - Not changed in the limits. The project's own script measures insertion delay to
       every sink at every corner.
     - the own clock check on the final layout of run 12 (2.286 ns insertion,
       0.334 ns skew at the slow corner, memories' clock pins included)
     - passes
   * - R14
     - The 1024x64 gives data 7.27 to 7.41 ns after its clock at the slow
       corner, which leaves almost no logic before the capturing flop.
     - serious
     - Every memory's read data is registered in flops at its pin edge with
       nothing in between, and the macro clock is planned with the tree.
     - run 12 (worst setup path is the read of u_tti0 into its dout_q at
       +0.935 ns, the TTI dout_q flops a mean of 22 to 49 um from the pins)
     - passes
   * - R15
     - The plan called rho = 3 a rate-1/3 code sent whole, where it is the
       heaviest puncturing.
     - minor
     - Wording corrected. The cap on L that followed from it is gone with
       R1's fix.
     - none needed
     - closed

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Sending each block in two phase segments leaves about 84,500 parity
       bits to read in the last 711 collection cycles of a 42,192-bit block
       on fifteen 64QAM codes, so the full-load build misses its limit.
     - serious
     - Selection runs ahead of collection through the staging memory,
       which holds selected bits only. The systematic region lets selection
       run 2,731 collection cycles ahead at six lanes, which leaves about 300
       cycles of waiting in that block (specification, Staging memory).
     - bench runs workload (build figure), peak (this case on all four
       carriers) and latest
     - workload passes at 1.003 of ideal; peak builds at 1.075 of ideal,
       inside the slot but over 1.02, and stays open
   * - S2
     - The scrambling code is not restarted at the radio frame boundary,
       which falls 2,560 chips into every subframe 4.
     - serious
     - Each carrier saves x after n steps in its jump-ahead, and at chip 0
       of every frame reloads x from it and sets y to all ones.
     - bench run mixed (active subframe 4); model scrambling test
     - passes
   * - S3
     - The check rho <= 3.5 rejects a legal retransmission of a 42,192-bit
       block on five 16QAM codes (rho = 4.40).
     - serious
     - rho is no longer checked. The only bound is the repetition limit
       Ndata <= 64 min(Nsys, Np1, Np2), and selection stalls collection
       when a block reads many coded bits for few channel bits.
     - bench run latest (read ratio 67 on one code)
     - passes
   * - S4
     - The engine and the sender have no common TTI number, so after rst_n
       alone packets are taken for the wrong TTI.
     - serious
     - Every descriptor, commit and burst carries the subframe number 0 to
       4, counted from tm_frame. No packet is taken until the first
       tm_frame after rst_n.
     - bench run reset_clk
     - passes
   * - S5
     - A commit in the last T_lead cycles lets the combiner put stale window
       contents on air at full gain.
     - serious
     - The on-air mask is latched at the switch point for readout and
       combiner alike, and the table is frozen from there until it is
       cleared, so a late descriptor or commit changes nothing and sets the
       overrun flag.
     - bench run errors (late commit)
     - passes

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - The combiner's shared y generator is clocked only by its gate, so a
       power-up with reset already low left it in its all-zero lock-up
       state in simulation, and every Q-branch scrambling chip was wrong.
     - serious
     - y is loaded with its initial state while the timing is not set.
     - combiner unit test with reset low from time zero; every bench run
     - passes
   * - L2
     - The fabric fence held only cells named after u_in, which were its
       registers, so its logic piled up at the staging memory's corner and
       745 gcells overflowed.
     - serious
     - Synthesis keeps module paths in cell names, so fences hold whole
       units.
     - run 03 (0 congested gcells)
     - passes
   * - L3
     - In shift mode the scan controls' input delay on one clock reached the
       other clock's flops and was held to the 9.3 ns crossing bound.
     - serious
     - Shift mode takes both clock pins as the tester's one shift clock,
       with scan_en held high. That view showed 44 to 57 hold misses of up
       to 0.23 ns between the two clock trees, so the layout stages after
       the tree now time and repair shift mode beside mission mode.
     - sign-off slack in shift mode (run 07 onwards)
     - passes
   * - L4
     - Idle power was 60.4% of full load and one carrier 64.7%, against 15%
       and 40%, because the clock tree up to the 320 leaf gates ran at
       idle.
     - serious
     - Unit, carrier and memory gates above the leaf gates, each enabled by
       the OR of the gates below it; registers that sat on the root clock
       moved behind gates of their own; the cycle ring decoded from the
       phase. Power is averaged over the steady-state TTI, as the plan
       defines it.
     - make power-points, run 12 (idle 13.8%, one carrier 25.3%)
     - passes
   * - L5
     - The eleven bench runs take about 95 s in the simulator, against the
       aim of 40 s, mostly for the 380 gated clock domains and the two-TTI
       power cases.
     - minor
     - None yet.
     - bench run times
     - open
   * - L6
     - With the unit gates, one vertical gcell edge at the fabric band's
       south edge was over its reduced capacity by one track at global
       route, and the flow stopped before detailed routing.
     - minor
     - Metal4 keeps 0.15 of its tracks for detailed routing in place of
       0.2; the fabric band's placement density is 0.56.
     - global route of every later layout (0 congested gcells); the
       cause is fixed under C5
     - passes
   * - L7
     - The IR-drop figure fed every TopMetal1 strap along its length, which
       the chip does not do.
     - minor
     - Feed points only where the chip's TopMetal2 straps, assumed 200 um
       apart per net in the integration notes, cross the block's straps.
     - sign-off ir with signoff/hstx.feeds.toml
     - passes
   * - L8
     - Four mutants of the draw on the frozen RTL survive the bench (17,
       102, 104 and 109): an inverted term in u_in's unit gate enable, the
       lost resets of cur_valid in selection and build_done in collection,
       and an inverted clear of selection's input buffer. Each is argued to
       change no output with scan_en low, and runs with each mutant applied
       gave the same outputs as the RTL in every cycle.
     - minor
     - None in the RTL. The errors run now aborts a build with words in
       selection, the condition of mutant 104; the reasons stand in
       tb/README.rst.
     - sign-off mutants, run 12; rules bench (C1)
     - caught by the project's test; open in sign-off's count

Closure findings
----------------

A reading of the signed-off layout of run 12, with its records, bench notes,
constraints and flow, found these.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - Four mutants of the draw survive (17, 102, 104 and 109), and no
       test catches them, although each changes state that the
       specification defines: u_in's unit gate, the reset values of
       ``cur_valid`` and ``build_done``, and the clear of selection's input
       buffer.
     - moderate
     - No RTL change. The rules bench ``hstx_rules_tb`` wraps the bench and
       judges u_in's unit-gate enables, the build state through every reset,
       the clear of the input buffer and selection's stream indices, from
       both the zero and the all-ones start. The sign-off bench may not
       reach inside the design, and its mutant runs build a flat copy with
       no internal names, so the rules cannot count there.
     - ``make bench`` (each mutant applied by hand fails a run, the RTL
       passes all 22); ``make bench-rules-check`` (15 of 15 forced values
       caught)
     - caught by the project's test; sign-off still counts four survivors
   * - C2
     - From fully random start values the bench failed on the RTL (seed 1,
       ``a_order`` of ``u_col.u_p1`` at 42 ns; seed 7, ``u_rd``), because
       the resets were asserted while a synchronizer output could already
       be low, so the internal reset never fell in the simulator.
     - moderate
     - The bench's power-on runs both clocks with the resets released until
       both synchronizers read high, then asserts them at their shortest.
       No run failed after that, so the RTL is unchanged.
     - ``make reset-seeds`` (reset_clk, reset_fab, reset_both and small from
       seeds 1 to 8), inside ``make signoff``
     - passes
   * - C3
     - Making the errors run abort a build with words in selection dropped
       the check that the overrun flag rises alone at a stalled build's
       switch point.
     - moderate
     - A last step of the errors run commits subframe 3 of the mixed case
       with its bursts held back. The overrun flag must rise alone at the
       switch point, and the late bursts must then raise the dropped flag.
     - bench run errors; an RTL copy whose abort also raised the dropped
       flag failed it
     - passes
   * - C4
     - The equivalence reference warns of 22 reads past the end of
       three-entry tables in selection, and the job treats every x of the
       RTL as don't-care.
     - minor
     - No RTL change. A rule on every stream index. ``raw_stream`` reaches 3
       after a legal descriptor whose unused bits [44:43] are set, where the
       value read is masked by ``word_ok``, and no other index reaches the
       end. ``golden_x: dont_care`` stays, since the job without it ended
       with no verdict in its budget (``tools/README.rst``).
     - ``make bench`` (rules bench); ``make equiv``
     - passes
   * - C5
     - The fabric fence's south edge came within a track of overflow in
       global route after every change near it, each time cured by lower
       placement density beside it. The 1,748 parallel output bits of the
       next-descriptor table crossed the edge above selection.
     - moderate
     - The table is placed outside the fence (``FABRIC_FREE``), beside its
       readers, so only its write word and load enables cross. The
       low-density strip beside the edge is removed.
     - ``make edge-usage``, runs 13 and 14 (along the south edge Metal2 and
       Metal3 at 100% of capacity, full usage without overflow, Metal4 at
       93.3% and Metal5 at 58.8%, and Metal4 at the old hot span down from
       100% to 66.7%)
     - passes
   * - C6
     - The scan shift simulation ran on the open simulator although the
       team's simulator had not failed at the step.
     - minor
     - The team's simulator runs it in four states with the kit's cell
       models (``tools/README.rst``).
     - ``make scan-shift``, inside ``make signoff``
     - passes
   * - C7
     - The flow had no ECO stage, so a miss found at sign-off could only be
       mended by a new layout from the tree onwards.
     - moderate
     - Stage 11_eco after 10_finish reads sign-off's parasitics of the
       finished layout, times both modes at the slow and fast corners,
       repairs setup, hold, slew, capacitance and fanout misses, routes the
       touched nets again, repairs antennas, fills and writes the final
       files. With no miss it passes the routed layout through unchanged.
     - ``runs/eco-trial.rst`` (run 12's layout at 7.4 ns and 0.17 ns hold
       uncertainty: hold misses 80 and 96 to none, setup endpoints 460 to
       374, the rest memory reads out of reach); the stage inside every
       ``make signoff``, which found nothing to change on run 13's layout
     - passes

Compact outline review
----------------------

The floorplan of the compact outline (specification, Compact outline) was
read before its first layout run by a reviewer who had no part in it and
was given the requirements and the plan. The reviewer worked the areas, pin
counts, distances, clock tree and grid through it, with a rough global
route of its own on the first floorplan database. The first two rows
changed the plan before any layout run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - K1
     - The staging memory, turned at the band's west end, needs 784.48 +
       2 x (10 + 30 + 10) = 884.48 um of a band 842.90 um high. It covered
       the pin edges of u_tti0 and u_tti3, left no rows for 12 of u_tti0's
       read registers and 3 rows for u_tti3's, and closed the southwest
       column to the north. The rough route overflowed 98 gcell edges,
       about 140 tracks short, all at the column's exits.
     - serious
     - The staging memory lies upright (R0) over u_tti0 with a 120 um
       channel between the two read-register strips, so the column opens
       north into the band and no strip's pin edge is covered.
     - first compact placement and global route (run 15), and runs 16 to
       21, whose global routes have no congested gcell
     - passes
   * - K2
     - The compact configuration's feed points were the release's, up to
       x = 2,739 um and y = 1,700 um, outside the die.
     - serious
     - ``make feed-points VARIANT=compact`` writes them from the compact
       grid (81 straps of each net, 648 VDD and 567 VSS points), and
       ``make feed-points-check VARIANT=compact`` holds the file to it.
     - feed-point check in CI; sign-off ir of the compact layout (runs 18
       and 21)
     - passes
   * - K3
     - With the turned staging memory, 59 of its 128 data pins faced the
       fabric fence rather than selection and collection.
     - minor
     - Follows from K1: the pins face south into the staging channel, and
       the fabric fence lies above the memory.
     - first compact placement (run 15)
     - passes
   * - K4
     - The plan compared all cells over all rows (54%) with release 1.0's
       cells outside the fences over rows outside the fences (37%). Like
       for like, the compact band reaches 53.2% at placement and 59.8% on
       the final layout, at the placement density target of 0.60.
     - minor
     - Figures corrected in the specification. Congestion is judged at
       placement and global route of each run.
     - congestion map and global route of each compact run (no congested
       gcell from run 16 on); fence edges in row D7
     - passes
   * - K5
     - Smaller figures were off: the strips leave 56.48 um free (not
       96), the sequencer column has 16,025 um2 of rows and held 4,668 um2
       in release 1.0, and the slot's fence is 380.20 um deep.
     - minor
     - Corrected in the specification.
     - specification, Compact outline
     - passes

Findings from reading release 1.0
---------------------------------

A reading of release 1.0's views, records and scripts found these. Each is
fixed for the compact derivative, and release 1.0 keeps its own figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - Six block inputs stood at cumulative antenna ratios of 150 to 193 of
       the 200 allowed inside the block (``scan_in[7]`` 193.0,
       ``tm_frame`` 183.5, ``fab_data[47]`` 166.5 on the run 12 layout),
       which leaves the chip's wire to them almost nothing.
     - moderate
     - The compact flow puts a diode beside every input pin
       (``INPUT_DIODES``), and since run 27 a buffer beside the pin of every
       input whose loads lie more than 120 um away (row E5). ``make
       input-antennas`` reads every input's ratio on the final layout and
       fails on one over 100 of 200 without a diode at its pin.
     - ``make input-antennas VARIANT=compact``, inside ``make signoff
       VARIANT=compact``
     - passes
   * - D2
     - The simulator's own options (``--top``, ``--timescale``, the
       file-list words) were written in the scan-shift script, the own
       checks' make include and the bench's make include.
     - minor
     - Every such word moved to the tool include and a file-list helper in
       ``tools/``, in a commit of its own. The simulator's command lines are
       unchanged. Verilator, which builds the rules bench and the unit
       tests, keeps its options in their make includes.
     - ``make reset-x``, scan shift and ``make bench-sim`` before and after
     - passes
   * - D3
     - The flow timed with the kit's cell Liberty 0.1.4 while sign-off
       reads the platform's 0.1.3.
     - moderate
     - The compact layout stages read the platform's views, as sign-off
       does. Synthesis keeps the kit's, so that the netlist is the
       release's. ``make lib-compare`` times the final layout with each.
     - ``make lib-compare VARIANT=compact`` (README, Cell libraries)
     - passes
   * - D4
     - The Liberty views carried mode func only, so the chip could not time
       its scan shift from them.
     - moderate
     - Shift-mode views at the slow and fast corners for the compact
       derivative, each corner in a session of its own, committed with the
       others and held to the built ones by sign-off.
     - ``make handoff-check VARIANT=compact`` (shift models against flat
       timing); sign-off rebuilt
     - passes
   * - D5
     - ``make bench-sim`` had never run.
     - minor
     - Run once on the RTL, all eleven runs in the team's simulator.
     - ``runs/bench-sim.rst``: 11 of 11 pass
     - passes
   * - D6
     - Idle power rose from 13.8% to 14.2% between runs 12 and 14, with
       its two causes not measured apart.
     - minor
     - ``make power-share`` names what runs at idle and its share of the
       idle power, on the compact layout.
     - ``make power-share VARIANT=compact`` (runs 18 and 20)
     - passes
   * - D7
     - The fabric fence's edge record cited Metal4 only (93.3% at worst),
       while Metal2 stood at 100% on 33 gcells and Metal3 on 11 along the
       fence's south edge.
     - minor
     - Records give every layer. The edge check measures every side of the
       fence on Metal2 to Metal5 in the flow's own global route, which
       detailed routing follows, prints the viewer's reroute beside it, and
       fails the compact build at 100%. On the compact fence the fabric
       clock tree's buffers stay inside with their sinks, and the rows
       beyond its 12 um channel take 45% in global placement. On run 21's
       layout the check fails on two gcells.
     - ``make edge-usage VARIANT=compact``; ``runs/fence-edges.rst``; run
       records of runs 22 to 25
     - passes: 94.4% at worst in the flow's route (runs 22 to 25); the
       viewer's reroute, reported only, still has 73 full gcells on Metal2
       and Metal3, where its mean over the two layers of each direction is
       80.0% at worst
   * - D8
     - The README called the layout "filled", but the block has filler
       cells and no metal fill.
     - minor
     - Worded as filler cells.
     - README
     - passes

Findings from the compact closure runs
--------------------------------------

The whole sign-off runs of the compact layout after the fence changes
(runs 22 and 23), and a reading of run 25's input antenna table, found
these. Each is mended in the compact build's ECO
stage, on the routed layout, so that the global route stays that of run 22.
The release build sets none of it and keeps run 14's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - Both modes hold ``scan_en`` and ``scan_mode`` constant, so the
       flow's timer gave their nets no transition and no stage repaired
       them. In run 22 one synthesis buffer drove the SCE pins of seven of
       readout's clock gates over 2,100 um, 2.852 ns against the slew
       limit of 2.507 ns at 8 pins, which sign-off's electrical check
       measures.
     - moderate
     - The ECO stage counts and repairs slew, capacitance and fanout with
       the test controls free in both modes (``FREE_TEST_CONTROLS``).
     - sign-off electrical; run records of runs 22 to 25
     - passes
   * - E2
     - Setup repair in the tree stage took out ``fab_data[7]``'s port
       buffer and left the port on four flops and a buffer (run 22).
     - moderate
     - The ECO stage puts a port buffer back in front of the loads of a
       port that meets logic (``ECO_PORT_BUFFERS``).
     - sign-off electrical (port buffers); run records of runs 22 to 25
     - passes
   * - E3
     - Hold repair put delay cells in front of the fabric inputs' buffers,
       or made the buffer a delay cell, up to 74 um from the pin. In run 23
       ``fab_data[36]`` reached such a cell on Metal2 while its diode
       joined only through Metal3: antenna ratio 116 against 100, no
       protecting diode.
     - moderate
     - A port whose pin opens into a fence must meet a buffer; the ECO
       stage puts one beside the pin in front of the delay cell (nine
       fabric inputs).
     - ``make input-antennas VARIANT=compact``; run records of runs 23 to
       25
     - passes
   * - E4
     - Release 1.0's layout has the same unrepaired test-control nets and,
       in the flow's own global route, 58 gcells at 100% along its fabric
       fence (the viewer's reroute: 113).
     - minor
     - None: release 1.0 stays as signed off. Its sign-off run passed the
       electrical check, and its build only reports the fence edges.
     - run records of runs 14 and 22
     - open
   * - E5
     - On run 25's layout eight inputs stood over 100 of 200 inside the
       block, protected only by their pin diodes: ``scan_in[7]`` at 903.3,
       ``scan_in[2]`` 536.8, ``scan_in[6]`` 405.7, ``tm_frame`` 296.3,
       ``fab_data[6]`` 257.8, ``tm_tti`` 216.3, ``fab_data[16]`` 173.5 and
       ``fab_data[20]`` 166.0. Their first buffers, which placement and
       repair had put near their loads, lay 147 to 820 um from their pins.
     - moderate
     - The ECO stage puts a port buffer beside the pin of every input but
       the clocks whose loads lie more than 120 um away
       (``ECO_PORT_REACH``), in the pin's fence. Every input then reaches
       its first gate over a short wire as well as having its diode.
     - ``make input-antennas VARIANT=compact``; run records of runs 27 and
       28
     - passes

   * - E6
     - The integration notes and the README gave the inputs' first-gate
       distances (23, 110, 426 and 456 um) between cell and pin centres,
       which no committed script measures, and said that every compact
       input has a diode at its pin, while the input antenna check counts
       80 of 81: ``fab_data[26]``'s diode, 19.4 um from the pin, joins on
       Metal3 above the Metal2 that reaches its first gate.
     - minor
     - The check's table gives each input's nearest gate, its distance
       between pin shapes and its cell, and a line lists the inputs whose
       diode is not at the pin with their ratios (``fab_data[26]`` at 42.6,
       within the 100 that needs no diode). The documents quote it.
     - ``make input-antennas VARIANT=compact``; run record of run 28,
       First gates of the inputs
     - passes

Release 1.2 plan review
-----------------------

The plan of the release 1.2 ECO (specification, Release 1.2) was reviewed
before the first ECO run by a reader who had no part in it. The reader
synthesized the patched RTL, ran the derivation against release 1.1's
netlist and checked its result endpoint by endpoint.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The derivation refused a net of the new synthesis only when every
       layout net proposed for it failed the proof. When some passed, the
       last walk still wrote out the whole proposal list. For the parser's
       word enable it named ``_3942_`` and its buffered copy ``net8474``,
       which lack the ``burst_word & raw_ready`` term, beside the proved
       ``u_in._0352_``, and the ECO stage takes the nearest.
     - serious
     - The walks go on until one proposes nothing unproved, the patch names
       only proved nets, and the script stops if any named net is not
       proved.
     - derivation log of runs 29 and 30 (three walks, the last with no
       proposal); equivalence in sign-off and the equivalence checker
     - passes
   * - G2
     - The release 1.1 bench expects no overrun at the switch point of the
       errors run's subframe 1, whose descriptors come without a commit, so
       it fails on the patched RTL. No case covers the new rule, and the
       interface note's flag table keeps the old meaning.
     - serious
     - ``eco/bench.patch`` expects the flag there and adds the new cases,
       and the interface note gives the rule as release 1.2 behaviour. The
       unit bench of u_in (``tests/unit/in``) is not patched and does not
       run on the patched RTL.
     - sign-off bench of ``signoff/hstx_flag.toml`` and make bench
       VARIANT=flag (run 30: 12 of 12 runs from both start states); the
       fault ``tests/faults/flag_at_clear.patch``
     - passes
   * - G3
     - The goal of 48 added cells assumed three fill cells at most after
       each new cell, but a cell placed across two fill_8 cells can leave
       seven sites on each side, six fill cells in all, 84 at worst.
     - minor
     - A new cell starts where a fill cell starts, so only the far end of
       the last fill cell it covers stays open.
     - run 29: 12 cells on 15 fill cells, 13 new fill cells; sign-off
       counts fill cells in neither figure (cells_added 12, cells_removed 0)
     - passes
   * - G4
     - The new loads sit on the third buffer of ``seq_switch``'s chain, 310
       um from the new cells, and the u_cg_unit enable crosses back 1.2 mm
       to the gate beside the clock pin, on the design's tightest kind of
       path. The plan argued by gate count only.
     - note
     - Timed on the ECO layout with sign-off's extraction.
     - run 29, with sign-off's extraction: u_cg_unit enable +0.945 ns
       setup at the slow corner (from the FIFO head, as before), +3.170 ns
       through ``seq_switch``, hold +0.372 ns or more at the fast corner on
       the three changed endpoints
     - passes
   * - G5
     - Once the three pins are reconnected, the old flag and enable cone
       (``u_in._0788_`` to ``_0794_`` and the old request gates) drives
       nothing observed. It still switches, and its stuck-at faults become
       untestable.
     - note
     - Stated in the specification (Release 1.2, Netlist change) and the
       integration notes, for power and for the scan test.
     - specification; integration notes
     - passes
   * - G6
     - The walk back from an endpoint through buffers and inverters counted
       cell loads only, so a chain net that also drives an output port
       would have been walked through. Nets that a held test input reaches
       (the ``scan_en`` tree) could be taken for new logic that equals
       them only while the input is held.
     - note
     - The walk stops at a net that drives a port, and nets in the cone of
       a held input are never proposed.
     - derivation of runs 29 and 30
     - passes

Findings from reading release 1.1
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The run record of run 21 quoted a sign-off line that names the
       locked copy's folder beside the checkout, which the repository
       never names.
     - minor
     - The record says in prose that the lock check had nothing to compare.
     - run record of run 21
     - passes
   * - F2
     - The model's comment said that the 64QAM rearrangement must be
       checked against the printed table before sign-off, two releases
       passed without it, and the README listed the rearrangement but not
       the 64QAM levels as open.
     - minor
     - The comments and the model notes state what is unchecked and why,
       and the README lists both tables with what would close them. A
       search of the stored standard and of public code found neither
       printed table this time either.
     - README, What is open
     - open
   * - F3
     - The global route stage counts overflow from a congestion report
       that an earlier route may have left, so a route can be judged on
       old markers.
     - minor
     - The ECO stage judges its incremental route on the gcell grid's own
       usage and capacity (``judge_route``). The release stages keep their
       judgement, a false stop at worst.
     - ``make flag-route-trial VARIANT=flag``: a route of release 1.1's
       tree stage with 95% of the tracks held back overflows at 127,812
       gcells and the judgement fails
     - passes
   * - F4
     - The clocks reach the tree's root buffer 402.3 and 407.5 um from
       their pins, and the integration notes gave no pin load for the
       chip's clock drivers.
     - minor
     - ``make clock-pin-load`` gives each clock pin's wire, root buffer and
       diode per corner from sign-off's extraction beside the timing
       models' pin capacitance. The models include the wire.
     - integration notes, clock pin loads (run 28)
     - passes

Findings from reading release 1.2
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - The README, this table, the flow notes and the records of runs 29
       and 31 named the team's equivalence tool outside ``tools/``.
     - minor
     - Those files speak of the equivalence checker. The tool's name
       stands in ``tools/`` only.
     - a search of the repository outside ``tools/``
     - passes
   * - H2
     - The u_in unit bench never ran on the patched RTL, although the
       change lies in u_in (run 31, not checked).
     - moderate
     - The copy takes the unit bench too, ``eco/unit_in.patch`` drives the
       new ``seq_switch`` input and expects the flag where the new rule
       sets it (the repeated resets after a pass without its commit), and
       a last section runs five switch points (no commit, carriers alone,
       all refused, empty table, commit alone). ``make unit-in-patched``
       runs it, in CI. On release 1.1's logic it fails with 14 errors.
     - ``make unit-in-patched VARIANT=spare``
     - passes
   * - H3
     - The ECO stage printed the clock nets that the router moved but did
       not fail on one, while sign-off's frozen check compares the tree's
       cells, places and sinks, not its wires.
     - moderate
     - The stage stops when any clock net's wire differs from the start
       and names the nets. Release 1.2's final DEF is unchanged.
     - ``make flag-clock-trial VARIANT=flag``: with new cells allowed under
       clock wires (run 29's placement) the stage stops on
       ``clknet_leaf_1_u_in_u_table__0030_`` and
       ``clknet_leaf_2_u_cmb__1469_``
     - passes
   * - H4
     - No run sent a TTI with carrier descriptors only and no commit, or
       one whose descriptors were all refused, the two edges of the new
       rule.
     - moderate
     - The ``uncommitted`` run goes on for three TTIs: carriers 1 and 2
       alone (flag due), three descriptors refused as malformed (no flag),
       and a carrier with its user and no commit under ``fab_rst_n``. On
       release 1.1's RTL it fails with 10 errors, and a rule that counts
       refused headers fails the second TTI.
     - patched bench, run ``uncommitted``; sign-off bench of release 1.3
     - passes
   * - H5
     - The interface note gave no ``clk`` edge for the four ``fab_clk``
       cycles, no lower bound on when a flag shows, and nothing on
       ``fab_err`` while ``fab_rst_n`` overlaps a switch point.
     - moderate
     - The note's section Flag timing counts ``fab_clk`` edges after
       ``clk`` edge E + 1 (earliest 2, RTL 2, latest 3) and states that
       ``fab_err`` reads 0000 under ``fab_rst_n``, keeps the flag and shows
       it at the fourth edge after the release. The bench checks each at
       every switch point where the flag is due. A one-flop synchronizer,
       a rule five cycles late, a lower bound raised to 3, the reset edge
       set to 3 or 5 and a synchronizer reset from the ``clk`` side each
       fail it. No input reaches the latest bound.
     - patched bench, run ``uncommitted``
     - passes

Spare-cell plan review
----------------------

The plan of the specification's section "Release 1.3: spare cells" was
read by a reviewer who had no part in it, with the first trial layout of
its scripts (trial 1, 84 clusters of two rows and a 25 um pin keep-out)
to test the claims on (run 32). Every finding was fixed before the next
layout (run 33), and the release's layout (run 38) keeps the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SP1
     - The planted-fault trial looked for ``+ FIRM`` in the DEF, which
       writes every spare as FIXED, so it stopped at its third fault and
       never planted the fourth. A fault that cannot be planted stopped
       the trial instead of counting as a miss.
     - serious
     - The faults find a placement of any status, a fault that cannot be
       planted counts as missed and the rest still run, and three faults
       were added: a hold tie over the fanout limit, a hold tie that also
       drives a logic pin and a logic cell beyond the reach.
     - ``make spare-check-trial VARIANT=spare``: 7 of 7 caught
     - passes
   * - SP2
     - The 25 um pin keep-out let the reach loop put a cluster in the
       fabric slot 27.9 um from the ``fab_clk`` pin, which pushed 17 input
       diodes below it. The input antenna check then failed, with 58 of 81
       inputs having a diode at the pin and ``fab_data[4]`` at 161.6.
     - serious
     - The keep-out is 60 um, the diode reach of 30 um and the port
       buffers' rows behind it. A cluster whose fence has no room left
       (the sequencer's column near its pins) stands at the nearest spot
       outside the fences.
     - ``make input-antennas VARIANT=spare``: 58.5 of 200 at worst, 78 of
       81 inputs with a diode at the pin (run 37's layout)
     - passes
   * - SP3
     - The finder ranked spares by distance to the loads alone, so it took
       spares beside the unit gate in the sequencer's column, 1.1 mm from
       the request logic, and its request named no source. One spare lay
       274 um from its load without a warning.
     - serious
     - The request names the registers that the change reads and its
       loads, the unit gate's enable at the head of its inverter chain
       (``chain:``). The finder gives each leg, the delay that an x1 gate
       adds over it and marks a leg over the reach.
     - ``make spare-find VARIANT=spare`` (run records of runs 32 to 38)
     - passes
   * - SP4
     - Nothing shows that a metal-only change works on this layout, and
       the check measures the reach to complete clusters only, so release
       1.4 fails it once a cluster has a spare in use.
     - serious
     - The specification now states the masks a later change may touch,
       the frozen base layers, clearing dont_touch and no new cells.
       ``make spare-eco-trial`` makes a change in the metal layers alone
       on the final layout (two spare inverters in series ahead of the
       flag register's D, their ties cut, five nets routed again) and
       sign-off's frozen check of the base layers passes it; a spare moved
       by one site fails the trial. The reach with spares in use is left
       to release 1.4's plan.
     - ``make spare-eco-trial VARIANT=spare`` (run record of run 38)
     - open (reach with spares in use)
   * - SP5
     - Clock gates were counted in their units, so the first-level gates
       beside the clock pins seeded three clusters in the sequencer's
       column, 553 to 608 um from their units' flops, and repair buffers
       counted for the reach.
     - moderate
     - The units leave out clock gates, and the reach counts only the
       cells that synthesis made. Two clusters stand in the column on the
       release's layout (run 39): u_seq's, and one of u_cmb's, whose centre
       fell at the column's top with 188 cells nearest it.
     - stage report ``5_spares.rpt`` of runs 33 and 39
     - passes
   * - SP6
     - The count was derived from 2% (33 clusters) while the reach set 84,
       the check's share counted buffers and ties in its denominator, and
       the 0.3 ns budget covers one leg of a change only.
     - moderate
     - The specification gives the count, cells and area as built, the
       check counts gates and flops against the 30,955 synthesized logic
       cells, and the budget is stated per leg with the whole change to be
       timed.
     - ``make spare-check VARIANT=spare`` (5.47%)
     - passes
   * - SP7
     - The mix lacked three-input gates, a second and2, a delay cell for
       hold and diodes for antennas, which a metal-only change cannot add.
     - moderate
     - Added nand3_1, nor3_1, a second and2_1, dlygate4sd3_1 and two
       unconnected antennanp to every cluster. mux2_1 stays, since the
       select logic of a fix needs it.
     - specification, Mix; spare check kinds
     - passes
   * - SP8
     - The constraint and clock checks left out spare clock pins by name,
       so a spare flop taken into use would stay out of the skew figures
       and an unclocked one would be hidden.
     - moderate
     - A spare clock pin is left out only while a tie cell drives it.
     - the stages' constraint checks and ``11_eco_clocks.rpt``
     - passes
   * - SP9
     - The place test allowed about 32 um around a cluster's own median,
       accepted PLACED, and the hold ties took eight, eight, eight, eight,
       eight and two inputs.
     - minor
     - The check compares every spare with the stage's plan exactly and
       requires FIXED, and the inputs are dealt to the ties in turn.
     - ``make spare-check-trial VARIANT=spare`` (scattered fault)
     - passes

Release 1.4 plan review
-----------------------

The plan of the specification's section "Release 1.4: pad packets" was
read by a reviewer who had no part in it, with release 1.3's layout, the
proof's report and the scripts, before the first ECO run. Rows P1 to P5
were to be fixed before that run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - The build named a bench run ``pad`` that no bench had, and the
       planted fault (pad decoded as type 7) was caught only because the
       errors run expects type 7 to be malformed. Dropping the RTL patch
       would have passed every run.
     - serious
     - ``eco/pad/bench.patch`` adds the pad run, with pads in every place
       of the interface note and lengths 0, 1 and 255, and types 0, 7 and
       15. A second planted fault leaves the pad in the unknown-type term,
       which only the pad run catches.
     - ``make bench VARIANT=pad``; sign-off's faults group
     - passes
   * - P2
     - The plan said Metal1 stays, but every new connection lands a Via1
       on a spare's Metal1 pin. Sign-off's frozen check counts each such
       via as a Metal1 change (9 in the first ECO run, 3 in the metal-only
       trial).
     - serious
     - The merged Metal1 of the GDS is unchanged (every new Via1 lies in
       pin metal), and ``make mask-compare`` fails on any Metal1
       difference. Sign-off's frozen layers are TopVia1 to TopMetal2, and
       the specification says why Metal1 is held by the mask comparison.
     - ``make mask-compare VARIANT=pad``
     - passes
   * - P3
     - The mask comparison that the plan named did not exist, and the
       masks to make again were not listed.
     - serious
     - ``flow/gds_layers.py`` compares merged shapes layer by layer and the
       top cell's instances, and ``make mask-compare-trial`` fails it with
       a cell moved by a site. The integration notes list the masks.
     - ``make mask-compare-trial VARIANT=pad``
     - passes
   * - P4
     - The finder left out the mux's legs on the flag's D path, from the
       old D net's driver and back to the D pin, about 190 um each.
     - moderate
     - The request names the driver and the D pin, and the finder counts
       them (197 um longest). The stage reports every path through the
       spares at every corner: 4.27 ns setup and 0.407 ns hold at worst.
     - ``12_pad_paths.rpt`` of the ECO stage
     - passes
   * - P5
     - The 300 um reach of a taken kind was derived from nand2_1, while a
       nor3_1 at 22 fF already takes 0.48 ns at the slow corner.
     - moderate
     - A leg over 200 um goes through the cluster's buf_4 (300 um for 0.32
       ns), a weak kind drives any long leg through it, and a change of two
       legs or more is timed whole.
     - specification, Spares and reach
     - passes
   * - P6
     - The stage timed the slow and fast corners only, did not judge slew,
       load or fanout, nor the rerouted count against the goal.
     - moderate
     - The stage times all three corners in both modes, fails on new slew,
       load or fanout violations and on more rerouted nets than 40, and
       ``make pad-wires`` compares every net's whole DEF text.
     - ``make pad-eco VARIANT=pad``; ``make pad-wires-trial VARIANT=pad``
     - passes
   * - P7
     - Whole nets are routed again, net2516 among them, whose loads run to
       u_sel 900 um away, and only cluster 18's diodes could mend an
       antenna fault.
     - minor
     - The diode is the free spare diode nearest the pin that breaks the
       ratio, of any cluster, and the change report gives each net's wire
       length before and after. The whole-net reroute stays (net2516 grew
       from 1,124 to 1,233 um).
     - ``12_changes.rpt`` of the ECO stage
     - passes
   * - P8
     - Confirmation: in every case of the interface note the patched flag
       takes release 1.4's next value, and the proof holds for every state.
       The proof does not cover scan capture mode or the spares' own tie
       inputs.
     - none
     - The final netlist, spares included, is proved against the patched
       RTL by the equivalence checker, and by sign-off's equiv and rtl
       checks. The first form of the patch, which left the flag gate's
       enable as it was, got no answer from the checker in 300 s; the xnor
       of flag 1 now moves too, so every endpoint equals the new synthesis.
     - ``make pad-equiv VARIANT=pad``; sign-off equiv, rtl
     - passes
   * - P9
     - The plan did not say that the patch is written by hand rather than
       derived, nor that the derived 18-cell patch is unused.
     - minor
     - Both are stated in the specification.
     - specification, Release 1.4, Logic
     - passes
   * - P10
     - The integration notes said nothing of release 1.4: scan patterns,
       the flag gate's extra openings, the chip's fill.
     - moderate
     - The integration notes give release 1.4's changes for the chip.
     - integration notes, Release 1.4
     - passes
   * - P11
     - The start check read the DEF while the stage reads the database.
     - moderate
     - The stage writes its start database's DEF and compares its sha256.
     - the ECO stage's log
     - passes
   * - P12
     - Confirmation: 16 touched nets, the goal of 40 and the frozen layers
       are consistent, given P2.
     - none
     - none
     - sign-off frozen and goals
     - passes

Release 1.4 bench
-----------------

Findings from writing release 1.4's bench, unit bench and model patches
from the interface note. The scratch mutants behind them are listed in the
testbench notes (Release 1.4 bench).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - B1
     - A thirteenth sign-off run (``+test=pad``) fails sign-off's design
       check, which takes at most twelve.
     - moderate
     - Sign-off runs the pad cases behind reset_both in the same simulation
       (``+test=reset_both +then=pad``), and ``make bench`` runs ``pad``
       on its own too.
     - ``make signoff-bench VARIANT=pad``; ``make bench VARIANT=pad``
     - passes
   * - B2
     - Release 1.3's RTL sets the malformed flag on a type 6 packet once the
       timing is set.
     - serious
     - ``eco/pad/rtl.patch``. ``make pad-bench-trial`` runs the pad run on
       release 1.3's RTL and passes only if it fails (fab_err 0010 at the
       first pad sent with the timing set); the unit bench fails there
       with 11 errors.
     - ``make pad-bench-trial VARIANT=pad``
     - passes
   * - B3
     - A pad header held for one cycle at the head cannot be seen at the
       ports when pads come one at a time.
     - moderate
     - The pad run sends 96 header-only pads in a row and measures
       ``fab_ready``, and the unit bench's head monitor fails any pad word
       left waiting.
     - pad run; ``make unit-in-patched VARIANT=pad``
     - passes
   * - B4
     - ``make model-test`` reads the checkout's model, never the patched
       copy.
     - minor
     - ``make model-test-patched`` and ``vectors-check-patched`` run the
       copy's tests (82) and vectors, in CI.
     - ``make model-test-patched VARIANT=pad``
     - passes
   * - B5
     - The bit-exact sample check with pads between bursts was never seen
       to fail on a pad mutant: the one mutant that disturbed the build was
       caught first by the dropped flag.
     - minor
     - none yet
     - pad run
     - open

Findings from reading release 1.3
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - J1
     - Run 40 was made at commit e9d36ca, where the compact build that
       release 1.3's sign-off makes for its frozen start took release 1.3's
       wire limit from the environment. The fix, f3566cf, came after the
       release run, which was not repeated.
     - serious
     - Release 1.4's ECO runs only on release 1.3's own final layout: make
       compares the final DEF's sha256 with ``flow/pad_start.sha256``, and
       the stage compares the DEF that its start database writes. Release
       1.4's release run is of the commit that the README names.
     - ``make pad-start-check VARIANT=pad``; the stage's start check
     - passes
   * - J2
     - Rows S1 to S5 of the second set of cases and S1 to S9 of the spare
       plan review shared their numbers, so "rows S1 to S9" could be read
       two ways.
     - minor
     - The spare plan's rows are SP1 to SP9, every table has a prefix of
       its own, and the references in the README, the specification and
       the run records name SP.
     - a search for row names outside this file
     - passes
   * - J3
     - Idle power rose from 13.6% to 14.1% of full load in release 1.3 and
       no record said where the 0.031 mW went.
     - moderate
     - ``make power-share`` splits each point by category and unit, and
       ``make power-share-diff`` compares two builds. The 0.031 mW is the
       root clock tree (49 to 61 buffers, mostly to u_in's synchronizers),
       against 0.0004 mW of spare leakage (specification, Release 1.3, Idle
       power).
     - run record Idle power of release 1.3
     - passes
   * - J4
     - The reach was judged only against complete clusters, and release
       1.2's change needed legs of up to 345 um.
     - moderate
     - With spares in use the spare check judges the reach kind by kind,
       200 um for untouched kinds and 300 um through the cluster's buf_4
       for a kind that a change has taken, and the finder gives each leg of
       release 1.4's change (197 um at most), both in the specification.
     - ``make spare-check VARIANT=pad``
     - passes
   * - J5
     - No run had ever used a spare flop.
     - moderate
     - ``make spare-flop-trial VARIANT=spare`` takes spare_01_k00 into use
       in metal alone. Sign-off's frozen check then fails only its clock
       tree item, on the new sink.
     - run record Spare flop trial
     - passes

Findings from reading release 1.4
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M1
     - A stream whose last selected bits end past a word boundary leaves
       its remainder pending for a flush, and the windows of its last word
       that come after its last selected bit each cleared the pending flag
       unless the flush came in the same cycle. At the full fabric rate one
       64QAM block (Nsys 3,005, Np1 3,008, Np2 3,012) never closed its
       build, and in a four-block TTI the lost remainder shifted the next
       block's stream, so its codes carried wrong symbols with no flag.
     - serious
     - Release 1.5: a take keeps the pending flag of its stream
       (``eco/mend/rtl.patch``), in all three streams of the packer.
     - bench runs of the single block and of the four blocks at full rate;
       planted fault ``mend_pending_lost``
     - passes
   * - M2
     - ``fab_rst_n`` cleared the FIFO's entries and write pointer at its
       assertion while the clk side read on for two to three cycles, so a
       carrier descriptor whose last words were not yet read went on air
       with zero gains, and its copy sent again was refused as malformed.
       The one-step clear of the Gray-coded pointer is the same fault.
     - serious
     - Release 1.5: the entries and the write pointer have no reset. The
       fabric side flushes the pointer once the clk side's acknowledge
       shows its read side held, and drops its request a cycle later, so
       the pointer has settled before the clk side can release.
     - bench run of ``fab_rst_n`` 8 to 18 ns after a descriptor's last
       word, then the copy sent again; the u_in unit bench; planted fault
       ``mend_entries_cleared``
     - passes
   * - M3
     - The sign-off configurations called the crossing from the entries to
       the head register qualified because an entry is read only after the
       synchronized pointer has passed it, which ``fab_rst_n`` broke.
     - moderate
     - Release 1.5's configuration states the reason that now holds.
       Those of releases 1.0 to 1.4, whose RTL keeps the fault, state the
       exception.
     - sign-off's crossings group in release 1.5's runs
     - passes
   * - M4
     - The first burst of any later described block waited at the head
       whatever the state of the current block, so a burst of block 1 sent
       inside block 0's bursts stopped the FIFO, and all three blocks went
       on air with their codes off.
     - minor
     - Release 1.5: only a burst of the next block waits, while no block
       is selected yet or the current one is complete at the input, and
       while words already taken are still in selection. Any other is
       dropped with the dropped flag.
     - bench run of three blocks with a later block's burst inserted;
       planted fault ``mend_later_block_held``
     - passes
   * - M5
     - ``rst_n`` clears the read pointer at its assertion while the fabric
       side still reads it for its full flag.
     - none
     - No change. Until the fabric side sees the request two to three
       ``fab_clk`` edges later, a wrong full flag can only admit or refuse
       words that the same reset drops with the FIFO (interface note,
       Fabric stream), and the fabric side flushes its pointer before the
       clk side reads again.
     - bench runs reset_clk and reset_both
     - passes
   * - M6
     - The interface note accepted parity streams up to 43,200 whatever
       Nsys is and the specification called a 65,000-cycle mix the slowest
       legal one, but sixteen s = 1 blocks with Nsys = Ndata - 64 and
       Np1 = Np2 = 43,200 are still building at the switch point.
     - moderate
     - The interface note bounds the build by its switch point for blocks
       whose parity streams are at most Nsys long, as TS 25.212's coding
       gives them, and the specification's slowest legal mix is the slowest
       under that bound.
     - interface note, Descriptors and commit; specification, Lane count
     - passes
   * - M7
     - The interface note dropped every burst that was not taken with the
       dropped flag, while the design skips a burst of stream 3 with the
       malformed flag.
     - minor
     - The malformed table lists the burst of stream 3, and the dropped
       rule names streams 0 to 2.
     - interface note, Descriptors and commit and Bursts and the build
     - passes
   * - M8
     - Ten points that a verifier had to guess: the sampling edge of
       ``tm_tti`` and a strobe fault's event cycle, a clear of the wrong
       length before the timing is set, the 64QAM levels and bit orders,
       ``fab_ready`` as ``rst_n`` falls, bursts of length 0, the order of
       descriptors, the latency of a packet's event, a descriptor cut by
       ``fab_rst_n``, the fabric clock's rate, and the scope of the
       build-time goal.
     - minor
     - Each is stated once: in the interface note (Timing frame, Samples,
       Fabric stream, Packets, Descriptors and commit, Flag timing and
       Resets), the integration notes (Resets) and the README's target
       table.
     - the sections named
     - passes
   * - M9
     - CI ran the sign-off bench and mutants but no coverage, which the
       requirements ask for from the RTL freeze on.
     - moderate
     - ``make ci`` runs the coverage group with the bench and mutants, on
       the release and on release 1.5's patched copy.
     - ``make ci``
     - passes

Findings from reading release 1.5
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20 8

   * - no
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - N1
     - Release 1.5's interface and integration notes said that every packet
       cut by ``fab_rst_n`` is lost whole, which a burst is not once
       selection has taken some of its words.
     - minor
     - The notes say it of descriptors, commits and clears, and the
       interface note (Resets) gives a cut burst's outcome. The design is
       unchanged.
     - the sections named; no bench run cuts a burst before its last word
     - documents corrected; the burst's outcome is not run
