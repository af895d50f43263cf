mutants-2: the mutant check at both levels
===========================================

The mutant check could not start before f2e9bda: with no mutant on, every bench run failed on the
RTL as the check reads it (``mutants-1.rst``). The cause lay in three part-selects with a variable
base on the left-hand side (the simple code word in the code parser, the move-to-front output in
the context-map decoder, the capture positions in the table builder). The check's reading turns
each into a shift by a negative amount, and the Verilog that it writes selects
``v[$signed(b) +: W]`` with ``b`` negative. That is legal Verilog, in which the bits outside the
vector read as unknown, but Verilator 5.046 returns the vector unshifted there, so every field at a
non-zero index was written as 0 and the parser's simple codes lost their lengths. The check's bench
build warned of it 72 times (``SELRANGE``). An eight-line module converted with the check's passes
shows the same fault in Verilator and none in Icarus. The three writes now compare the base with
each constant position (f2e9bda); Yosys's ``equiv_induct`` proved each changed module equal to its
former version.

With the RTL mend alone the check ran and caught 24 of 30 at the top and 25 of 30 at the slice
(runs signoff-1 and signoff-2), against 26. Tests were then written for the survivors (9fe8fc4),
and the check, on the same draw, gave the figures below, first at ``-j 2`` while the tests were
written and then again on a clean clone of 9fe8fc4 at ``-j 4`` (``signoff run --only
lock,design,bench,coverage,mutants``, 18 minutes at the top and 9 at the slice, with the same
counts). Coverage there was 97.4% of lines and 95.3% of branches at the top, 97.4% and 95.6% at the
slice.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, RTL mend only
     - all modules, with the new tests
     - control logic, with the new tests
   * - pcd_top
     - 24 of 30 (80%)
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
   * - pcd_slice
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
     - 18 of 20 (90%)

The bars are 85% of all modules and 70% of control logic. At the slice the check replaces the
``pcd_slice`` module itself, so each slice mutant is present in all six slices.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - status
   * - top 4
     - reset value of bit 5 of ``u_mbist.addr_q``
     - no test: the address reaches the macros only while ``bist_en`` is high, which rises only after
       the address has been loaded; the proof was undecided
   * - top 96 (control)
     - the builder's ``job_slot`` follows ``hdr_slot`` in every state
     - no test: the parser changes ``hdr_slot`` only while the builder is idle as well
   * - slice 1
     - a bit of ``u_mbist.element_q`` toggles while BIST is not running
     - no test: chip enable, write enable and compare are all 0 then
   * - slice 24
     - bit 21 of the first distance block count stuck at 0
     - proposed, not written: two distance block types whose first count is 2^21 + k
   * - slice 28
     - bit 0 of one result of the builder's ``lowest_above``
     - not analysed to the end: complex codes whose length sets have gaps at odd lengths
   * - slice 103, 105 (control)
     - the kill of a copy that follows a stopping copy in the same slot
     - proposed, not written: a DICTIONARY and a LENGTH stop followed by more insert-0 copies in the
       same meta-block, on both slots

The catch of top mutant 20 (a bit of ``tree_abits`` that toggles every cycle) depends on the
directed run's random waits landing an odd-length wait inside a simple code; it was caught in both
stream placements that were tried. The new tests have not yet run on the synthesized or final
netlists in a whole sign-off run.
