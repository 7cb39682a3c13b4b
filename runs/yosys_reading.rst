The RTL as Yosys reads it
=========================

The first mutant run (``signoff run signoff/furlong.toml --only
mutants,coverage``) could not start: with no mutant in, the workload failed
on the RTL as Yosys reads it, while the Verilator reading passed every run.

::

    error run: with no mutant on, run test=workload of furlong_tb does not pass on the RTL
    as Yosys reads it: ... case workload frame 1 word 0: got 00010123 last 0, expected 000100ff

Swapping one module at a time for its Yosys reading put the fault in the
stream source. The query field's address was written as
``field_address[8*query[0] +: 8]`` inside a loop in ``always_comb``, and
``read_slang`` followed by ``proc`` gave the odd SRAM the even address. The
same pattern in the result collector (a coefficient slot chosen by a signal,
and the pair buffer's flags) gave zero coefficients in a second run::

    case workload frame 1 word 1: got 00000000 last 0, expected fffffd49

Both modules now write every slot with a constant index under a condition
(commits 87064b1 and 6fb99cd). The Yosys reading (``read_slang``, ``proc``,
``flatten``) then passed the workload, small, sizes and solver runs, and the
mutant check started. Since synthesis reads the RTL the same way, the first
netlists had the same fault; every netlist after commit 6fb99cd has the fix.

Before and after, run ``test=workload`` on the Yosys reading:

===========================  ==========================================
RTL                          result
===========================  ==========================================
commit 87064b1 (before)      21 wrong words in three frames
commit 6fb99cd               BENCH PASS
===========================  ==========================================
