signoff-14: recorded whole runs of be2f6a5, both levels SIGNOFF PASS, every own check passed
============================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of be2f6a5 with
``build/`` empty at the start (03:17 to 06:21 UTC, with CI beside it for its first 41 minutes).
be2f6a5 differs from the design of signoff-12 (f27b0d7) in the top's ECO alone, which now puts a
buffer on the ``wrck`` pin of each slice that the test clock tree reaches early against its
``clk`` pin (``flow/wrck_balance.tcl``, run wrck-balance-1), and in the bench, which has the
``stalls`` part that leaves drops waiting at a BIST start (74ab599). The slice's final layout was
byte for byte that of signoff-12, and the top's that of trial wrck-balance-1, whose ECO buffered the
``wrck`` pins of slices 0 and 3.

Slice
-----

.. code-block:: text

   SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.001938 ns (at least 0), u_table_store.g_bank[8].u_bank.u_macro/rd_out[9]
     to u_lookup.e_next_tree[7]$_DFFE_PP_/D
   pass hold/func/FF: 0.010032 ns (at least 0), u_lookup.ndirect_q[1][0]$_SDFFE_PP0P_/QN
     to u_lookup.b_ins_code[0]$_DFFE_PP_/SI
   pass drop/VDD: 0.342 % (at most 0.6), 2.39 mV at g_slot[0].u_dist_map.u_macro (168.34, 154.368)
   pass drop/VSS: 0.44929 % (at most 0.6), 3.14 mV at clkbuf_leaf_291_clk (161.46, 144.72)

Every check that applies passed with the figures of signoff-12, the bench (12 runs) with the final
``stalls`` case files, coverage (97.4% of lines, 95.8% of branches) and mutants (28 of 30, and 20
of 20 in control logic) included. The run took about 2,440 s.

Top
---

.. code-block:: text

   SIGNOFF PASS pcd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS: 0.004595 ns (at least 0), ret_data[1] to slice_ret_data[0][1]$_DFF_P_/D
   pass hold/func/FF: 0.001748 ns (at least 0), sym_ready[3] to g_lane[3].u_lane_fifo.count[1]$_SDFF_PP0_/D
   pass hold/shift/FF: 0.000133 ns (at least 0), sym_ready[3] to g_lane[3].u_lane_fifo.count[1]$_SDFF_PP0_/D
   pass drop/VDD: 1.3727 % (at most 1.8), 9.61 mV at g_slice[5].u_slice (611.55, 102.34)
   pass drop/VSS: 1.5709 % (at most 1.8), 11 mV at g_slice[0].u_slice (127.71, 326.98)
   PASS  levels       1 of 1 items passed, 0 s

Every check that applies passed: lock, design, bench, size, structure, equiv, rtl, coverage (97.5%
of lines, 95.4% of branches), placement, gatesim (24 of 24), crossings, mutants (29 of 30, and 19 of
20 in control logic, top mutant 95 caught by ``stalls``), lvs, power (865.2 mW at the virus),
macros, parasitics, electrical, slack (72 of 72 items), corners, clocks (port skew of ``clk`` at
most 4.4 ps against 41.7 ps, clock-pin slew 28.2 ps at TT), constrained, exceptions, sdc, routing,
drc (0 markers in the judged rules; 931,926 in rules that stock blocks break too, not judged), ir,
levels and goals (die 317,448 um2). The run took about 4,030 s.

The top's hold passes by +0.133 ps at FF in shift on the same ``sym_ready[3]`` end as in
signoff-12 (+0.065 ps there), where the flow read +1.58 ps. The ECO gave the same 12 registers
another variant for hold.

IR sum
------

.. code-block:: text

   rail    slice %    top %  sum x1.25  limit %
   VDD       0.342    1.373      2.143      3.0  PASS
   VSS       0.449    1.571      2.525      3.0  PASS
   PASS ir_drop_levels: met

No IR repair was needed, so there are no drop maps before and after.

Own checks
----------

The recipe's own checks followed on the same build (05:29 to 06:21), and all passed; ``make
signoff`` exited 0.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR sum (``scripts/ir_sum.py``)
     - pass: VDD 2.143% and VSS 2.525% at 1.25 times the virus power, limit 3%
   * - flat timing (``make flat-timing``)
     - pass. func and mbist: setup +1.45 ps at SS, hold +3.47 ps at FF, skew of ``clk`` 39.1 ps at
       SS and 32.3 ps at FF against 120 ps, no loose ends. shift: hold +14.08 ps at SS and +1.41 ps
       at FF; hold into each slice's wrapper at least +97.62 ps at SS and +54.41 ps at FF;
       ``clk`` and ``wrck`` -9.55 to -0.59 ps apart at SS and -9.09 to 1.06 ps at FF, derated,
       against 20 ps either way
   * - clock slew (``make clock-slew``)
     - measured at every clock pin, at most 66.33 ps (slice) and 56.95 ps (top) at SS; not judged,
       since no SDC sets a clock-path slew limit
   * - scan, capture, memory BIST, unknown outputs (``make scan-sim capture-sim mbist-sim xcheck``)
     - pass: chains of 5,761 and 5,761 flops in every slice and 1,389 and 1,390 at the top, 69,132
       flops from ``tap_tdi`` to ``tap_tdo``; capture patterns on all 14 chains; BIST runs of
       12,230 ``clk`` cycles with the core and TAP reset runs; 603 cycles without an unknown
       control output after reset, on the RTL and the final netlist
   * - timing-view modes (``make view-modes``)
     - pass: no path into or out of the core through the view in func and mbist
   * - equivalence (``make equivalence``)
     - pass: slice 1,832 compare points, top 2,255, each with the checker's certificate accepted
   * - floorplan (``make check-floorplan CHECK_STAGE=6_final``)
     - pass: slice 42,645 um2 at 62.8%, SLVT 14.3%, 25 macros in their slots, chains of 5,761
       and 5,761; top 317,448 um2 at 1.720:1, SLVT 18.8%, spine 41.0 um, widest channel 11.33 um

The shift balance, which signoff-12 missed (24.58 ps at SS on ``g_slice[0]``), is met on every
slice at both corners, and its row leaves ``signoff/pending``, which is then empty.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-12
     - signoff-14
   * - top setup / hold
     - +4.42 / +0.065 ps
     - +4.60 / +0.133 ps
   * - shift balance at SS / FF, wrck less clk (ps)
     - -24.58 to -3.75 / -20.59 to 1.06
     - -9.55 to -0.59 / -9.09 to 1.06
   * - hold into the wrappers SS / FF
     - +101.74 / +54.41 ps
     - +97.62 / +54.41 ps
   * - top mutants in control logic
     - 18 of 20
     - 19 of 20
