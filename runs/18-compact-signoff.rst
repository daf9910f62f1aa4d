Run 18: first whole sign-off of the compact outline
===================================================

``make signoff VARIANT=compact THREADS=8`` in a clean worktree of commit
d31e77f, whose layout is that of run 16 (the staging memory 60 um east of
u_tti0, no fence channel yet). It rebuilt the layout from synthesis, built
the power points and the hand-off views, ran the sign-off command with the
compact configuration and then the own checks. It took 66 minutes beside
other runs on the machine, 39 of them in the sign-off command (DRC alone
2,353 s).

The sign-off command failed only where nothing could pass yet:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
           error run: rebuilt.committed: there is no file views/compact/hstx.lef
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hstx-compact: run once with --record, and commit it
   SIGNOFF FAIL hstx-compact (not signed off): 29 passed; failed: rebuilt, record; not applicable: frozen, levels, faults

Every other group passed, the die-area goal of 3,816,000 um2 among the
goals, and DRC, LVS, antenna, IR drop and both modes at three corners among
the groups. Of the own checks, the scan shift (8 of 8 chains), the
four-state reset run, the counts (utilization 66.64%, 99.53% of flops
gated), the bench (22 of 22), the random-start resets (32 of 32) and the
chip-level load of the views (22 of 22) passed. The pin-table check failed,
because the integration notes had no compact tables yet, and the fence
edge check of that commit printed the south side only (Metal2 100% on 58
gcells, Metal3 on 45).

==========================================  ==============  ==============
Figure                                      run 14          run 18
                                            (release 1.0)   (compact)
==========================================  ==============  ==============
die area (um2)                              4,770,470       3,814,298
setup slack, func, slow (ns)                +0.861          +0.744
hold slack, func and shift, fast (ns)       +0.101          +0.048
clk insertion / skew, slow (ns)             2.282 / 0.356   2.287 / 0.346
fab_clk insertion / skew, slow (ns)         1.928 / 0.226   1.945 / 0.166
standard-cell power, full load (mW)         6.332           6.485
idle / one carrier of full load             14.2% / 25.8%   14.1% / 25.7%
IR drop, worst rail                         0.040%          0.036%
wire length (m)                             3.434           3.481
DRC violations                              0               0
==========================================  ==============  ==============

Hold at the fast corner is the thinnest figure, +0.048 ns in both modes
against run 14's +0.101 ns. The flow's own extraction read +0.050 ns
there, within 2 ps of sign-off. The clock figures come from the clock
check on the final layout, the power figures from ``make power-points``.
