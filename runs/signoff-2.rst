signoff-2: whole sign-off runs at RTL freeze
=============================================

``signoff run`` ran whole on ``signoff/pcd_slice.toml`` and then on ``signoff/pcd_top.toml``, with
``--record``, from a clean checkout of ebb2752 on the layouts of run route-2 (``make route gds`` at
f2e9bda: port buffers, repair sessions in shift, mbist and func, the bench and RTL fixes of
signoff-1). The slice run took 39 minutes on 8 cores, the top run 83 minutes. The checkout had no copy
of the locked limits' masters beside it, so the lock check was not applicable in these runs; it
passed in the runs of signoff-1, made from the project's own checkout. signoff/pending did not yet hold the rows of this run, so both verdicts were SIGNOFF FAIL. With
the rows now listed, every failed check is on the pending list.

.. list-table::
   :header-rows: 1

   * - check
     - pcd_slice
     - pcd_top
   * - slack
     - passed: setup +2.5 ps (func, SS), hold +10.1 ps (func, FF), all 72 items
     - setup -11.1 ps at SS in func and mbist on six input port paths (worst ``ret_data[16]`` to
       ``slice_ret_data[0][16]``); hold met (+6.8 ps)
   * - electrical
     - 44 scan enable pins with 0.40 ns of slew at SS (limit 0.32 ns), in every mode
     - ``ret_valid[3]`` meets logic with no buffer
   * - gatesim
     - passed, 20 of 20
     - +test=tap on the final netlist from every start: stream 0 got a fifth credit within the
       first reset edges after the serial scan (bench fixed at 7113062, see below)
   * - rtl
     - 24 registers of u_lookup differ, 78 SRAM inputs undecided
     - passed
   * - mutants
     - 25 of 30 caught (83.3%, at least 85%), control logic passed
     - 24 of 30 caught (80%), control logic passed
   * - ir
     - 0.79% VDD, 0.75% VSS (at most 0.6%)
     - 2.57% VDD, 2.68% VSS (at most 1.8%)
   * - constrained
     - passed
     - scan_out[1], [3] ... [11] unconstrained in every mode
   * - levels
     - not applicable
     - failed, because the slice's run failed

Every other check passed at both levels, DRC and LVS included (0 router markers, 0 DRC markers in
the judged rules, 48,879 markers at the slice in the 15 rules that stock blocks break too). Coverage
was 97.3% of lines and 95.3% of branches at the slice, 97.4% and 95.0% at the top. The IR sum of
the two levels at 1.25 times virus power (``scripts/ir_sum.py``) is 4.21% on VDD and 4.29% on VSS,
against 3%.

.. code-block:: text

   SIGNOFF FAIL pcd_slice (not signed off): 22 passed; failed: rtl, ir, electrical; open: mutants
   SIGNOFF FAIL pcd_top (not signed off): 21 passed; failed: gatesim, ir, slack, electrical,
     constrained, levels; open: mutants
   fail slew/func/SS: 44 pins over; worst u_table_store.lk_bank_q[3]$_SDFF_PP0_/SE 0.4019 ns (at most 0.32)
   fail setup/func/SS: -0.01108 ns (at least 0), ret_data[16] to slice_ret_data[0][16]$_DFF_P_/D;
     6 of 7563 endpoints miss, by 0.01484 ns in all
   fail drop/VDD: 2.5741 % (at most 1.8), 18 mV at g_slice[0].u_slice (111.807, 378.82)

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - slice setup / hold slack
     - +4.6 / -33.8 ps
     - +2.5 / +10.1 ps
   * - slice gate-level runs passed
     - 0 of 20
     - 20 of 20
   * - slice ports without a buffer
     - 8
     - 0
   * - slice IR drop VDD / VSS
     - 0.57 / 0.58%
     - 0.79 / 0.75%
   * - slice mutants caught
     - not started
     - 25 of 30
   * - top setup / hold slack
     - +3.9 / -2.1 ps
     - -11.1 / +6.8 ps
   * - top ports without a buffer
     - 19
     - 1
   * - top IR drop VDD / VSS
     - 2.57 / 2.67%
     - 2.57 / 2.68%

The slice's slew miss is on the scan enable tree. scan_en is under case analysis in every mode,
so no stage's repair sees the slew of its nets, and a repair inverter (rebuffer127) drives eleven
SE pins of the table store: ``u_table_store.lk_bank_q[3]$_SDFF_PP0_/SE 0.4019 ns (at most 0.32)``.
A repair session with scan_en left free, or a buffer tree built for it before placement, is the
next step. The slice's IR drop rose from 0.58% to 0.79% with the hold and port buffers; its worst
points are at the fourth level of the clock tree (``clkbuf_4_15__f_clk (158.49, 173.07)``), where
spread clock buffers or a local strap are the planned cures.

The top's gate-level miss lay in the bench again: it counted a credit that the final netlist sent
while a reset after the serial scan had not yet taken. The bench now disarms its output checks
while scan_en is high; the same run on a copy of the command's gate-level build of the final top
netlist passes (``serial scan: slice 0 sends a constant 0 on wso``, BENCH PASS), and the bench
check on the RTL passes. The whole run was not repeated.

Flat timing ran on the same layouts (``make flat-timing``): 37.7 ps of skew at SS and 27.1 ps at
FF, setup met between registers (+4.47 ps) and missed on the top's port paths (-16.07 ps, worst
sym_ready[3]), and hold missed in shift into the slices' wrapper ports (-29.45 ps at FF). Tests for the
surviving mutants came after these runs; the mutant check then passed at both levels (see
``mutants-2.rst``), but those tests have not run on the netlists in a whole run.

The top's setup miss lies on input ports that the flow's own timing read as met (+0.6 ps at SS);
the difference between the flow's port reference and sign-off's is not yet explained. One port
buffer (``ret_valid[3]``) was taken away by a later repair; the buffers need ``dont_touch`` after
placement. The unconstrained scan outputs need a slice timing view that keeps the scan arcs.

