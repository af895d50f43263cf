mutants-4: the mutant check after the DROPPED count change
==========================================================

The lookup unit's DROPPED count was widened to 16 bits and now takes a drop and a grant of one
cycle together (9bebaa8), and the ``stalls`` run gained bursts of uncredited beats (1e52cb9). The
changed line brought a new draw at the top: mutant 95 holds the TEST condition of the DROPPED
request at 1 (``rtl/pcd_lookup.sv``, ``state_q[s] != S_TEST`` stuck at 1). No run left a drop
waiting for its DROPPED record when memory BIST started, so it survived.

A kind 4 entry of ``drop.hex`` now names stream 11 (slice 5). The testbench stalls lane 5 once
that stream decodes, sends three uncredited beats into the full buffer, starts memory BIST on
slice 5 alone and releases the lane 100 cycles after the update; the lane must send its TEST
record and nothing after it. In a scratch copy with the mutant written in by hand, ``stalls``
failed with::

   BENCH FAIL stream 11 sent a DROPPED record after the TEST record of lane 5 (cycle 6230)

and without it all twelve runs passed. The check then ran at each level in a checkout of f27b0d7
with the new part (74ab599), from the checkout's root, one level after the other::

   signoff run signoff/pcd_top.toml --only design,bench,coverage,mutants -j 4 --out OUT/fn_top
   signoff run signoff/pcd_slice.toml --only design,bench,coverage,mutants -j 4 --out OUT/fn_slice

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - all modules, mutants-4
     - control logic, before
     - control logic, mutants-4
   * - pcd_top
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - pcd_slice
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 20 of 20 (100%)

"Before" is the same check on 1e52cb9, without the kind 4 entry. Bench (16 of 16 items),
coverage (top 97.49% of lines and 95.39% of branches, slice 97.40% and 95.78%) and mutants
passed at both levels. At the top mutants 23 and 26 were proved equivalent and 90 set aside as
an idle RAM pin, and at the slice 11 was proved equivalent; each was redrawn. The mutant check
took 1,172 s at the top and 557 s at the slice. The ``stalls`` run grew from 13,691 to 14,788
cycles, and the bench check's runs took 36.0 s in all on a loaded machine, against 40 s.

From the logs::

   note: survivor 4 (all): rtl/pcd_mbist.sv:126: bit 5 of the value after 'if (!rst_n) begin' inverted, in the logic of g_slice[4].u_slice.u_mbist.addr_q ...
   note: survivor 97 (control): rtl/pcd_table_builder.sv:619: the case match for 'B_IDLE: begin' stuck at 1, in the logic of g_slice[4].u_slice.u_builder.job_slot ...
   note: survivor 2 (all): rtl/pcd_mbist.sv:107: u_mbist.element_q[1] inverted in 'end else if (running_q) begin', ...
   note: survivor 28 (all): rtl/pcd_table_builder.sv:104: bit 0 of the value after 'result = {1'b1, 4'(i)};' stuck at 0, in the logic of u_builder.min_found ...

At the top level the check places a mutant in one slice, and the new part covers slice 5 alone,
so a draw that put this change in another slice would not be caught there. The part cannot see
from the ports that the drops were waiting when BIST started; the mutant's failure is the
evidence.
