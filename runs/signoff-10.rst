signoff-10: recorded whole runs of 871c480, both levels SIGNOFF PASS, every own check passed
============================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of 871c480 with
``build/`` empty at the start (18:03 to 20:15 UTC). 871c480 differs from the design of signoff-9
(421add5) in the slice's tree stage alone: a register clock pin farther than 30 um from its leaf
driver now moves onto the nearest leaf net of the same tree, and gets a buffer of its own only
where no leaf of its tree lies within 30 um (``flow/clock_reach.tcl``, run clock-reach-1). The
placed layouts of both levels were byte for byte those of signoff-9, and the final layouts byte for
byte those of trial clock-reach-1.

The tree stage moved 13 pins onto leaves 1.8 to 12.3 um away and buffered one, the first stage of
the ``wrck`` core-reset synchronizer, 30.1 um from its driver. The wrapper tree took nine
``BUFx2_ASAP7_75t_SL`` at its root, for a gap of -2.12 ps at SS and 2.52 ps at FF to the core tree.

Slice
-----

.. code-block:: text

   SIGNOFF PASS pcd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   pass setup/func/SS: 0.002755 ns (at least 0), u_table_store.g_bank[5].u_bank.u_macro/rd_out[17]
     to u_lookup.e_offset[5]$_DFFE_PP_/D
   pass hold/func/FF: 0.01008 ns (at least 0), u_lookup.ndirect_q[1][0]$_SDFFE_PP0P_/QN
     to u_lookup.ndirect_q[0][0]$_SDFFE_PP0P_/SI
   pass drop/VDD: 0.34171 % (at most 0.6), 2.39 mV at clkbuf_leaf_44_clk (46.17, 6.75)
   pass drop/VSS: 0.35414 % (at most 0.6), 2.48 mV at clkbuf_leaf_63_clk (39.042, 39.96)
   pass slew/func/TT: 30.438 ps (at most 60), u_unpacker1.win_bits_q[4]$_SDFFE_PP0P_/CLK

The verdict line is that of this run; the item lines come from the report of the slice's release
run on the same build (run signoff-11), because every run empties its report folder, and that run's
record check matched all 18 figures that this run recorded.

Every check that applies passed: lock, design, size, structure, equiv, bench (12 runs), placement,
crossings, coverage (97.4% of lines, 95.8% of branches), grid, lvs, parasitics, electrical, corners,
slack (72 of 72 items), constrained, exceptions, clocks, sdc, routing, macros, rtl (11,463 of 11,511
registers' next states proved, the other 48 without a difference in 64 random runs of 20,000
cycles), power (141.7 mW at the virus), gatesim (24 of 24), drc (0 markers in the judged rules;
53,283 in rules that stock blocks break too, not judged), ir, mutants (28 of 30, and 20 of 20 in
control logic) and goals (die 42,645 um2). The run took 1,828 s.

Top
---

.. code-block:: text

   SIGNOFF PASS pcd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS: 0.007746 ns (at least 0), ret_data[62] to slice_ret_data[3][11]$_DFF_P_/D
   pass hold/func/FF: 0.003456 ns (at least 0), sym_ready[1] to g_lane[1].u_lane_fifo.count[2]$_SDFF_PP0_/D
   pass hold/shift/FF: 0.000837 ns (at least 0), sym_ready[1] to g_lane[1].u_lane_fifo.count[2]$_SDFF_PP0_/D
   pass drop/VDD: 1.3756 % (at most 1.8), 9.63 mV at g_slice[5].u_slice (611.55, 102.34)
   pass drop/VSS: 1.5736 % (at most 1.8), 11 mV at g_slice[0].u_slice (127.71, 326.98)
   PASS  levels       1 of 1 items passed

Every check that applies passed: lock, design, bench, size, structure, equiv, rtl, coverage (97.5%
of lines, 95.4% of branches), gatesim (24 of 24), placement, crossings, lvs, mutants (29 of 30, and
19 of 20 in control logic), power (866.7 mW at the virus), parasitics, electrical, slack (72 of 72
items), corners, constrained, exceptions, clocks (port skew of ``clk`` at most 6.7 ps against
41.7 ps, clock-pin slew 27.8 ps at TT), sdc, grid, macros, drc (0 markers in the judged rules;
931,609 in rules that stock blocks break too, not judged), ir, routing, levels and goals (die
317,448 um2). The run took 3,042 s.

The top's hold passes by +0.84 ps at FF in shift on a ``sym_ready`` port path, where signoff-9 had
+1.81 ps and the flow of this run read +1.18 ps. Only the slice's views changed between the two
runs, and the top's tree, routing and ECO followed them; its ECO gave 42 registers another variant
for hold (38 of them SDFHx4), against 30 in signoff-9.

IR sum
------

.. code-block:: text

   rail    slice %    top %  sum x1.25  limit %
   VDD       0.342    1.376      2.147      3.0  PASS
   VSS       0.354    1.574      2.410      3.0  PASS
   PASS ir_drop_levels: met

Own checks
----------

The recipe's own checks followed on the same build, one session at a time (19:39 to 20:15), and all
passed; ``make signoff`` exited 0.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR sum (``scripts/ir_sum.py``)
     - pass: VDD 2.147% and VSS 2.410% at 1.25 times the virus power, limit 3%
   * - flat timing (``make flat-timing``)
     - pass. func and mbist: setup +2.07 ps at SS, hold +5.80 ps at FF, skew of ``clk`` 47.4 ps at
       SS and 35.6 ps at FF against 120 ps, no loose ends. shift: hold +18.17 ps at SS and +2.75 ps
       at FF; hold into each slice's wrapper at least +120.32 ps at SS and +48.84 ps at FF;
       ``clk`` and ``wrck`` -15.69 to 3.91 ps apart at SS and -11.70 to 6.65 ps at FF, derated,
       against 20 ps either way
   * - clock slew (``make clock-slew``)
     - measured at every clock pin, at most 61.27 ps (slice) and 59.33 ps (top) at SS; not judged,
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
     - pass: slice 42,645 um2 at 62.9%, SLVT 14.4%, 25 macros in their slots, chains of 5,747
       and 5,747; top 317,448 um2 at 1.720:1, SLVT 16.5%, spine 41.0 um, widest channel 11.33 um

The shift balance, which signoff-9 missed (24.11 ps at SS on ``g_slice[4]``), is met on every
slice at both corners, so its row leaves ``signoff/pending``, which is then empty.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9
     - signoff-10
   * - slice setup / hold
     - +0.85 / +9.86 ps
     - +2.76 / +10.08 ps
   * - top setup / hold
     - +2.75 / +1.81 ps
     - +7.75 / +0.84 ps
   * - slice IR drop VDD / VSS
     - 0.342 / 0.353%
     - 0.342 / 0.354%
   * - top IR drop VDD / VSS
     - 1.376 / 1.575%
     - 1.376 / 1.574%
   * - IR sum x1.25 VDD / VSS
     - 2.147 / 2.410%
     - 2.147 / 2.410%
   * - shift balance at SS / FF, wrck less clk (ps)
     - 4.50 to 24.11 / 4.91 to 19.57
     - -15.69 to 3.91 / -11.70 to 6.65
   * - skew of ``clk`` across the hierarchy, SS / FF
     - 72.4 / 54.1 ps
     - 47.4 / 35.6 ps
   * - virus power slice / top
     - 141.9 / 866.5 mW
     - 141.7 / 866.7 mW
   * - slice clock-pin slew at TT (sign-off)
     - 29.3 ps
     - 30.4 ps

CI
--

On a clean clone of 871c480, with ``HOME`` empty, ``.ci/run`` passed all 23 steps in 1,802 s,
beside the first half hour of this run.
