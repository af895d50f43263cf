signoff-9: recorded whole runs of 421add5, both levels SIGNOFF PASS
===================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of 421add5 with
``build/`` empty at the start. 421add5 carries six RTL repairs, each with a bench run that failed
before it (``backlog`` for the lane record queue, the copy count, the header stop offset and the
parser's fault order; ``reset_timing`` for the port registers at reset and the BIST result over a
core reset), the bump map on one 50 um array with the landing straps at the slice pin ends (run
ir-6), and the three flow changes below, which a scratch build of the same design showed were
needed. The clean checkout's final layouts were byte for byte those of that scratch build.

Before the whole run
--------------------

The scratch build (``make gds THREADS=8``, then ``signoff run --only`` on its layouts) found three
faults, each mended in the flow before the whole run:

- The slice's clock check failed on one clock pin: the tree builder hung the BIST expect register of
  table-store bank 8 on a leaf buffer 46 um away, and its pin read 88 ps of slew at TT against 60.
  ``flow/clock_reach.tcl`` now gives every register clock pin farther than 30 um from its driver a
  BUFx4 beside it. It buffered 14 pins, and the slice's clock slew is at most 29.3 ps at TT.
- The rebuilt top missed hold by up to 1.75 ps at FF (flow) on the lane FIFOs' ``count[2]``
  registers, whose ``sym_ready`` paths had 12.9 to 18.8 ps of setup, too little for a pad under the
  top's setup guard of 10 ps. A scan register's hold time differs between its sizes and flavours
  (SDFHx4 needs 4 to 6 ps less than SDFHx1 on these ends), so the ECO now gives such a register the
  variant with the most hold that keeps the guard (``hold_registers`` in ``flow/unpad.tcl``).
- With that step limited to ends below zero, sign-off read -0.14 ps of hold at FF in shift on
  ``sym_ready[5]`` to ``g_lane[5].u_lane_fifo.head[2]``, which the flow read at +0.47 ps. The step
  now takes every end below the hold margin of 4 ps, as the pad rounds do. It changed 30 registers,
  and the top's flow then read +9.21 ps of setup at SS and +3.16 ps of hold at FF; sign-off's slack
  check on that layout passed with +2.75 ps and +1.81 ps.

.. list-table::
   :header-rows: 1

   * - top, scratch build
     - flow setup at SS
     - flow hold at FF (func / shift)
     - sign-off setup / hold
   * - ECO without hold registers
     - +8.34 ps
     - -1.75 / -2.56 ps
     - not run
   * - hold registers on ends below 0
     - +4.13 ps
     - +1.28 / +0.47 ps
     - +2.77 / -0.14 ps (fail)
   * - hold registers on ends below 4 ps
     - +9.21 ps
     - +3.94 / +3.16 ps
     - +2.75 / +1.81 ps

Slice
-----

.. code-block:: text

   SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.000846 ns (at least 0), u_table_store.g_bank[5].u_bank.u_macro/rd_out[35]
     to u_lookup.e_offset[5]$_DFFE_PP_/D
   pass hold/func/FF: 0.009863 ns (at least 0), u_builder.fifo_data[0][63]$_SDFFE_PP0P_/QN
     to u_builder.fifo_data[1][63]$_SDFFE_PP0P_/SI
   pass drop/VDD: 0.34157 % (at most 0.6), 2.39 mV at g_slot[0].u_dist_map.u_macro (168.34, 154.368)
   pass drop/VSS: 0.35271 % (at most 0.6), 2.47 mV at clkbuf_leaf_63_clk (39.042, 39.96)
   pass slew/func/TT: 29.344 ps (at most 60), u_unpacker0.buf_data_q[2][219]$_DFFE_PP_/CLK

Every check that applies passed: lock, design, size, structure, equiv, bench (12 runs), crossings,
lvs, grid, placement, coverage (97.4% of lines, 95.8% of branches), parasitics, electrical, slack
(72 of 72 items), corners, macros, rtl (11,463 of 11,511 registers' next states proved, the other 48
without a difference in 64 random runs of 20,000 cycles), constrained, exceptions, clocks, sdc, power
(141.9 mW at the virus), routing, drc (0 markers in the judged rules; 54,261 in rules that stock blocks
break too, not judged), ir, gatesim (24 of 24), mutants (28 of 30, and 20 of 20 in control logic; the
two survivors of the verification document, section Mutant check) and goals (die 42,645 um2). The
slice's setup passes by +0.85 ps, on the table-store read into the lookup loop.

Top
---

.. code-block:: text

   SIGNOFF PASS pcd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS: 0.002747 ns (at least 0), ret_data[19] to slice_ret_data[1][2]$_DFF_P_/D
   pass hold/func/FF: 0.00385 ns (at least 0), sym_ready[5] to g_lane[5].u_lane_fifo.count[2]$_SDFF_PP0_/D
   pass hold/shift/FF: 0.001812 ns (at least 0), sym_ready[5] to g_lane[5].u_lane_fifo.count[2]$_SDFF_PP0_/D
   pass drop/VDD: 1.3763 % (at most 1.8), 9.63 mV at g_slice[5].u_slice (611.55, 102.34)
   pass drop/VSS: 1.575 % (at most 1.8), 11 mV at g_slice[0].u_slice (127.71, 326.98)
   PASS  levels       1 of 1 items passed

Every check that applies passed: lock, design, bench, size, structure, equiv, rtl, coverage (97.5%
of lines, 95.4% of branches), crossings, gatesim (24 of 24), lvs, mutants (29 of 30, and 19 of 20 in
control logic), grid, power (866.5 mW at the virus), macros, placement, slack (72 of 72 items),
corners, drc (0 markers in the judged rules; 932,040 in rules that stock blocks break too, not
judged), ir, constrained, clocks (port skew of ``clk`` at most 6.6 ps against 41.7 ps, clock-pin slew
27.4 ps at TT), exceptions, sdc, routing, levels and goals (die 317,448 um2). The top's IR drop is
judged on the one-array bump map with the landing straps of run ir-6, and matches that run's figures
on its scratch top within 0.002 points.

IR sum
------

.. code-block:: text

   rail    slice %    top %  sum x1.25  limit %
   VDD       0.342    1.376      2.147      3.0  PASS
   VSS       0.353    1.575      2.410      3.0  PASS
   PASS ir_drop_levels: met

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8
     - signoff-9
   * - slice verdict / top verdict
     - SIGNOFF PASS / SIGNOFF PASS
     - SIGNOFF PASS / SIGNOFF PASS
   * - slice setup / hold
     - +4.63 / +8.84 ps
     - +0.85 / +9.86 ps
   * - top setup / hold
     - +0.38 / +0.09 ps
     - +2.75 / +1.81 ps
   * - slice IR drop VDD / VSS
     - 0.342 / 0.389%
     - 0.342 / 0.353%
   * - top IR drop VDD / VSS (bump map)
     - 1.333 / 1.502% (two arrays)
     - 1.376 / 1.575% (one array)
   * - IR sum x1.25 VDD / VSS
     - 2.093 / 2.363%
     - 2.147 / 2.410%
   * - virus power slice / top
     - 142.0 / 867.2 mW
     - 141.9 / 866.5 mW
   * - cells at synthesis, all levels
     - 341,818
     - 340,505

Own checks
----------

The recipe's own checks followed on the same build, one session at a time. Flat timing failed on
the shift balance, so ``make signoff`` exited 1; every other own check passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR sum (``scripts/ir_sum.py``)
     - pass: VDD 2.147% and VSS 2.410% at 1.25 times the virus power, limit 3%
   * - flat timing (``make flat-timing``)
     - fail on one bar. func and mbist: setup +1.16 ps at SS, hold +5.07 ps at FF, skew of ``clk``
       72.4 ps at SS and 54.1 ps at FF against 120 ps, no loose ends. shift: hold +15.04 ps at SS
       and +2.60 ps at FF; hold into each slice's wrapper +90.90 ps at SS and +35.79 ps at FF;
       ``clk`` and ``wrck`` 4.50 to 24.11 ps apart at SS and 4.91 to 19.57 ps at FF, derated,
       against 20 ps: ``g_slice[4].u_slice`` misses at SS by 4.11 ps (24.11 late, 22.54 early)
       and ``g_slice[3].u_slice`` meets with 19.24 ps
   * - clock slew (``make clock-slew``)
     - measured at every clock pin, at most 63.56 ps (slice) and 62.46 ps (top) at SS; not judged,
       since no SDC sets a clock-path slew limit
   * - scan, capture, memory BIST, unknown outputs (``make scan-sim capture-sim mbist-sim xcheck``)
     - pass: chains of 5,747 and 5,747 flops in every slice and 1,389 and 1,390 at the top, 68,964
       flops from ``tap_tdi`` to ``tap_tdo``; capture patterns on all 14 chains; BIST runs of
       12,230 ``clk`` cycles with the core and TAP reset runs; 603 cycles without an unknown
       control output after reset, on the RTL and the final netlist
   * - timing-view modes (``make view-modes``)
     - pass: no path into or out of the core through the view in func and mbist
   * - equivalence (``make equivalence``)
     - pass: slice 1,832 compare points, top 2,255, each with the checker's certificate accepted
   * - floorplan (``make check-floorplan CHECK_STAGE=6_final``)
     - pass: slice 42,645 um2 at 63.0%, SLVT 15.9%, 25 macros in their slots, chains of 5,747
       and 5,747; top 317,448 um2 at 1.720:1, SLVT 12.8%, spine 41.0 um, widest channel 11.33 um

The shift balance had been met in signoff-8 (-1.1 to 10.7 ps at SS). The slice's tree stage
balanced its wrapper tree to its core tree within 2.5 ps at SS (nine buffers at the ``wrck``
root, against eight in signoff-8, for a gap of 128.9 ps before the chain), and then added the
clock-reach buffers on 14 far core clock pins, which that balance did not see and which make those
registers later than the rest; run clock-reach-1 later showed the balance met without them. The miss stands in ``signoff/pending`` as ``shift_balance``;
run clock-reach-1 is the first attempt on it. ``flat_hold`` and ``pcd_top_slack`` are met and stay out of the file.
The skew of ``clk`` across the hierarchy rose from 27.6 ps (signoff-8) to 72.4 ps at SS, within its
120 ps; the clock-reach buffers, which make their 14 pins in each slice later than the rest, are the
likely cause, which was not analysed further.
