Run 02: equivalence of the netlist with the RTL
===============================================

The equivalence check had never ended. Its last job listed both clocks, held
both resets for four cycles, let the RTL's x values take any value and used
the synthesis stages as hints. It was stopped after 15 minutes on 8 threads
with no verdict. The same job ran again with ``scan_en`` and
``scan_mode`` held at 0, a 900 s budget and ``scan_out`` taken off both
designs. It ended with no answer (exit 2) after 739 s. The points it could
not match were the 18 registers of the combiner's y generator, and it left
the staging memory's address pins undecided.

A commit had changed the y generator between the synthesis run and the
writing of the reference, so the netlist and the reference came from two
different texts. The checker spent its whole budget on that difference
without naming it. With both made from one copy of the RTL the same job
passed in 10 s.

Since then synthesis reads a copy of the RTL (``build/flow/synth/rtl``), the
reference is written from that copy, and ``make equiv`` fails at once if the
checkout differs from it. The check compares the flow's last netlist,
``6_place.v``, with scan flops, stitched chains and repair buffers, with the
scan controls held off and ``scan_out`` left out of both designs.

=============================================  ========================  ======
Job                                            Verdict                   Time
=============================================  ========================  ======
synthesized netlist, older RTL than reference  no answer (exit 2)        739 s
synthesized netlist, same RTL                  equivalent (exit 0)       10 s
placed netlist with scan chains, same RTL      equivalent (exit 0)       11 s
placed netlist, one ``xor2`` made ``xnor2``    not equivalent (exit 1)   93 s
placed netlist, ``scan_en`` not held           not equivalent (exit 1)   126 s
=============================================  ========================  ======

The two failing jobs show that the check can fail. For the changed gate the
checker named the cell, and with ``scan_en`` free the scan multiplexers
differ from the RTL, as they must. The verdict lines are kept in
``tools/excerpts/equivalence.txt``.

What failed or went unchecked
-----------------------------

- The first job gave no answer in 739 s where the designs really differed.
  A real fault can end the same way, so no answer fails ``make equiv``.
- Shift mode, glitches on clocks and resets and the clock crossings are not
  covered by this check.
- The values that the RTL leaves open (reads past the end of tables of fewer
  than eight entries in the selection unit) may take any value in the
  netlist.
- The memories are compared at their pins only.
