Bench in the team's simulator
=============================

The rules bench (``hstx_rules_tb`` around ``hstx_tb``) had so far run only
in Verilator, as the sign-off bench does. ``make bench-sim`` runs the same
eleven runs in the team's simulator, and it ran once on the RTL at
commit abc38c0, whose RTL, bench and vectors are those of release 1.0.
The simulator reads the RTL, the clock gate model and the kit's memory
models in their functional form, and runs in four states with every
register and memory word starting at x. ``clk`` runs at 9.3 ns.

Every run passed, with the same sample, fabric word and flag counts as the
Verilator bench. The simulator wrote no line of its own to any log, no
warning at compile time and no trailer, and it exited with 0 in every run.

How it was run
--------------

To keep to four threads, each run was one ``make bench-sim`` call with
``TB_RUNS`` set to that run alone and its own ``TB_DIR``
(``build/bench-sim/RUN``), and four calls went side by side. Each call
starts one simulator thread. The longest run, mixed, started first. The
simulator compiles the design anew for every run, so each time below
includes that compile. Times are the wall time of each make call, to the
second, on the shared machine. All eleven took 10 s from the first start
to the last end.

Results
-------

==========  =======  ========  ==================================  ==================
Run         Verdict  Time (s)  Samples checked (nonzero, wrong)    First failing line
==========  =======  ========  ==================================  ==================
workload    PASS     4         81,929 (61,440, 0)                  none
peak        PASS     3         51,209 (30,720, 0)                  none
idle        PASS     3         81,929 (0, 0)                       none
onecarrier  PASS     3         81,929 (15,360, 0)                  none
mixed       PASS     7         204,809 (107,520, 0)                none
ratematch   PASS     3         51,209 (30,720, 0)                  none
latest      PASS     3         51,209 (30,720, 0)                  none
reset_clk   PASS     3         51,324 (7,680, 0)                   none
reset_fab   PASS     3         51,209 (7,680, 0)                   none
reset_both  PASS     3         51,269 (7,680, 0)                   none
errors      PASS     4         113,848 (38,400, 0)                 none
==========  =======  ========  ==================================  ==================

The lines that the target judges, from the mixed and errors logs:

.. code-block:: text

   BENCH run mixed: clk 9.300 ns, fab_clk 12.5 ns, lanes 6
   BENCH case mixed: 51200 chips, 4 TTIs built, 25837 fabric words in 4 groups
   BENCH counts: 204809 samples checked (107520 nonzero, 0 wrong), 25837 fabric words, 0 flag checks, 1 clk resets, 1 fab resets
   BENCH summary: mixed: 204800 samples of 51200 chips checked, latency 6 cycles
   BENCH PASS

   BENCH counts: 113848 samples checked (38400 nonzero, 0 wrong), 16794 fabric words, 53 flag checks, 1 clk resets, 1 fab resets
   BENCH summary: errors: 112640 samples of 28160 chips checked, latency 6 cycles
   BENCH PASS

Against Verilator
-----------------

For comparison the same bench was built with Verilator and ran the eleven
runs from the zero start (``make bench TB_STARTS=zeros``, its own
``TB_DIR``). Every ``BENCH`` and ``FIGURE`` line of every run is the same
in both simulators, latency and build cycles included. Only the idle counts
of ``u_in`` on the ``RULES counts`` line differ, in 7 of the 11 runs:

==========  ============  ===============  ==========================  ==========================
Run         Verilator     Team simulator   u_in idle, Verilator        u_in idle, team simulator
            run (s)       (s)              (clk / fab_clk)             (clk / fab_clk)
==========  ============  ===============  ==========================  ==========================
workload    13.9          4                549,328 / 402,559           549,328 / 402,560
peak        7.9           3                346,429 / 254,674           346,429 / 254,674
idle        12.9          3                573,516 / 426,700           573,516 / 426,700
onecarrier  12.0          3                572,399 / 425,600           572,407 / 425,602
mixed       31.5          7                1,405,968 / 1,040,822       1,406,259 / 1,040,945
ratematch   7.8           3                354,551 / 262,806           354,551 / 262,806
latest      7.9           3                320,486 / 228,741           320,486 / 228,742
reset_clk   7.4           3                359,754 / 267,375           359,752 / 267,375
reset_fab   7.9           3                358,061 / 266,339           358,061 / 266,326
reset_both  7.5           3                359,058 / 267,144           359,058 / 267,134
errors      17.1          4                776,758 / 576,139           776,758 / 576,139
all         133.9         39
==========  ============  ===============  ==========================  ==========================

The Verilator times leave out its build, which took about 170 s with one
build job. Its times are of the runs alone, one after another, while the
simulator's include the compile and ran four at a time.

The idle counts are the cycles in which every clock gate below ``u_in``'s
unit gate is shut. They are not judged. The fabric sender's random gaps
come from the simulator's own random sequence, and the two start states
differ (0 in Verilator, x in the team's simulator), so some difference is
to be expected. It was not traced further.

Seen to fail
------------

To see the target fail, the small case ran three times with a rule of
the bench forced (``TB_RUNS=small TB_PLUSARGS=+rules_force=NAME``). Each
call printed FAIL and make exited 2:

.. code-block:: text

   small       FAIL  BENCH FAIL rule: just after the clk-domain reset was asserted: open_q 0 cur_valid 1 blk_valid 0 ib_valid 0 s1_valid 0 build_done 0
   small       FAIL  BENCH FAIL rule: raw_stream 3 with a word offered
   small       FAIL  BENCH FAIL rule: u_pack.head_stream 3

The simulator exited with 0 in these runs too, because the bench reports
its own errors and ends with ``$finish``. The verdict of each run therefore
rests on the log, as in ``make bench``.

What was not run
----------------

- the one start (every variable at 1), since the simulator starts from x
  and the target passes no start state,
- random start values and seeds (``make reset-seeds`` runs in Verilator),
- the sign-off bench ``hstx_tb`` alone (``TB_TOP=hstx_tb``),
- the rules self-test beyond the three forced names above (15 in
  ``make bench-rules-check``).

Note that a run whose simulator exits non-zero fails the target, but the
row printed for it is judged from the log alone. No run here exited
non-zero, so the rows and the exit status agree.
