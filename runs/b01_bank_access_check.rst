.. ============================================================================
.. b01_bank_access_check.rst    Bench check of macro read enables
.. ============================================================================

=======================================
B01 Bank access check
=======================================

1. Cause
========

The partition's whole sign-off run P13 passed its mutation check with three
control mutants left:

.. code-block:: text

   survivor 91 (control): rtl/trf_part.sv:123: cmd_cp_en_q stuck at 1 in 'cmd_cp_en_q && (cmd_cp_bank_q == 2'(k))', in the logic of cp_hit
   survivor 95 (control): rtl/trf_part.sv:258: res_valid2_q stuck at 1
   survivor 109 (control): rtl/trf_part.sv:124: 'rd_a_hit[k] || rd_b_hit[k]' stuck at 1 in 'rd_a_hit[k] || rd_b_hit[k] || cp_hit[k]', in the logic of bank_rd_en

Mutants 91 and 109 raise a macro read enable in cycles whose command reads
no bank. The operand, store and copy selects follow the hits, not the
enables, so the extra reads reach no port. The Phrae-TRF interface
specification (sections 5.2 and 9) states that a zero read touches no bank,
and nothing checked it. The design's bench cannot, because sign-off keeps
it to the top's ports (its design check rejects a reference into ``dut``
and a ``bind``).

2. Fix
======

A second bench, ``tb/trf_bank_tb.sv``, holds ``trf_tb`` as it stands and
repeats its twelve runs. A probe bound to every ``fakeregfile_64x64`` counts
the read enables at each ``clk`` edge. At each edge the count over the 64
macros must equal four times the rows read by the command that each
partition registered at the edge before: port A and port B unless ``zero``
is set, and the copy read. A command registered in reset reads nothing. A
mismatch fails the run through the bench's own ``fail``. The probe is bound
by module name because the mutation check flattens the partition, which
removes the generate scopes of the macros.

``signoff/trf_part.toml`` lists the bench under ``[[extra_bench]]``. The
top's configuration does not, because its mutation build flattens the whole
top and the partitions' command ports no longer exist there.

The check was seen to fail on a copy of ``rtl/trf_part.sv`` in which a zero
read of port A still enables its bank:

.. code-block:: text

   bank_rd_en[k] = (cmd_rd_a_en_q && (cmd_rd_a_bank_q == 2'(k))) || rd_b_hit[k] || cp_hit[k];

Ten of the twelve runs failed (``workload`` and ``regs_sensor`` have no zero
read of port A), for example ``zero_mask``:

.. code-block:: text

   ERROR cycle 220 (244640): 16 macro read enables at the last edge, 0 expected from the partitions' commands
   BENCH FAIL

The design's bench passed all twelve runs on the same copy. A second copy,
with the reset of ``cmd_rd_b_en_q`` removed, failed ``reset_core`` (cycle
349, 16 read enables against 0) and passed the other runs.

3. Results
==========

Both levels were run with
``signoff run signoff/trf_<level>.toml --only lock,design,bench,coverage,mutants -j 2``
on the files of this commit. Every item passed. The bank bench passed all
twelve runs on the RTL as the mutation check reads it, from a start of
zeros and from a start of ones. Coverage of the partition stayed at 100% of
lines (138) and branches (45), and the top's at 100% of lines and 99.7% of
branches.

The table below gives the mutants caught. The earlier figures are those of
the whole runs P13 and T14, whose RTL and bench files are unchanged.

.. table:: Mutants caught before and after the bank bench

   =========  =======  ===================================  ===================================
   Level      Draw     P13 and T14                          B01
   =========  =======  ===================================  ===================================
   trf_part   all      30 of 30                             30 of 30
   trf_part   control  17 of 20 (91, 95, 109 survive)       19 of 20 (95 survives)
   trf_top    all      29 of 30 (17 survives)               29 of 30 (17 survives)
   trf_top    control  19 of 20 (103 survives)              19 of 20 (103 survives)
   =========  =======  ===================================  ===================================

Mutants 91 and 109 were caught by the first bank bench run tried
(``workload``, and ``protocol`` in an earlier run of the check, which takes
the shortest run first), with the partition still in its power-on reset:

.. code-block:: text

   ERROR cycle 2 (2224): 16 macro read enables at the last edge, 0 expected from the partitions' commands

4. Surviving mutants
====================

Mutant 95 of the partition (``res_valid2_q`` stuck at 1) passed every run
of both benches, so neither the port checks nor the read enable check saw
it. By the RTL it only adds loads of result stage 3 from stage 2. The write
that takes a result is registered at edge r+2, when stage 3 loads row r in
either case, and stage 2 holds that row until the next result. The extra
loads therefore change only the macros' write data while their write
enables are low. Mutant 103 of the top (reset of ``u_part3.res_valid2_q``
lost) is the same kind of change, one extra load of stage 3 within a reset.
It passed every run of the design's bench. The bank bench was not run on it,
but ``res_valid2_q`` reaches no read enable.

Mutant 17 of the top (reset of ``u_part1.cmd_rd_b_en_q`` lost) adds a
macro read within a reset. It survives at the top because the top has no
bank bench. The copy without that reset in section 2 shows that the bank
bench catches this kind of mutant at the partition.

5. Unchecked
============

An extra bench does not count at a release and is not run on the netlists.
By the design's bench alone, the partition's control figure is still 85%.
The check compares totals over all macros, so a read in the wrong bank
with the right count is left to the data checks at the ports.
