signoff-12: recorded whole runs of f27b0d7, both levels SIGNOFF PASS, the shift balance missed
===============================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean checkout of f27b0d7 with
``build/`` empty at the start (00:15 to 02:54 UTC). f27b0d7 differs from the design of signoff-10
(871c480) in the lookup unit alone: the count of drops that wait for their DROPPED records is 16
bits wide and takes a drop and a grant of one cycle together (9bebaa8). The bench of f27b0d7 has
the ``stalls`` bursts of uncredited beats (1e52cb9), and not yet the drops left waiting at a BIST
start (74ab599, run mutants-4). Both levels were laid out again from synthesis; the final layouts
were byte for byte those of a working-tree build of 9bebaa8 made before the run.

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
   pass slew/func/TT: 27.303 ps (at most 60), u_builder.head_rest[3]$_DFFE_PP_/CLK

The item lines come from a copy of the run's report, taken before the slice's release run emptied
its folder. Every check that applies passed: lock, design, size, structure, equiv, bench (12
runs), crossings, coverage (97.4% of lines, 95.8% of branches), placement, lvs, grid, macros,
electrical, parasitics, slack (72 of 72 items), corners, rtl (11,491 of 11,539 registers' next
states proved, the other 48 without a difference in 64 random runs of 20,000 cycles), routing,
exceptions, constrained, clocks, sdc, power (141.5 mW at the virus), drc (0 markers in the judged
rules; 55,703 in rules that stock blocks break too, not judged), gatesim (24 of 24), mutants (28 of
30, and 20 of 20 in control logic), ir and goals (die 42,645 um2). The run took about 2,150 s. The
flow read the slice's setup at +0.96 ps; sign-off read +1.94 ps.

Top
---

.. code-block:: text

   SIGNOFF PASS pcd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   pass setup/func/SS: 0.004418 ns (at least 0), ret_data[1] to slice_ret_data[0][1]$_DFF_P_/D
   pass hold/func/FF: 0.001679 ns (at least 0), sym_ready[3] to g_lane[3].u_lane_fifo.count[1]$_SDFF_PP0_/D
   pass hold/shift/FF: 6.5e-05 ns (at least 0), sym_ready[3] to g_lane[3].u_lane_fifo.count[1]$_SDFF_PP0_/D
   pass drop/VDD: 1.3727 % (at most 1.8), 9.61 mV at g_slice[5].u_slice (611.55, 102.34)
   pass drop/VSS: 1.5709 % (at most 1.8), 11 mV at g_slice[0].u_slice (127.71, 326.98)
   PASS  levels       1 of 1 items passed, 0 s

Every check that applies passed: lock, design, bench, size, structure, equiv, rtl, coverage (97.5%
of lines, 95.4% of branches), gatesim (24 of 24), lvs, placement, mutants (29 of 30, and 18 of 20
in control logic), power (865.2 mW at the virus), parasitics, electrical, slack (72 of 72 items),
corners, macros, drc (0 markers in the judged rules; 931,940 in rules that stock blocks break too,
not judged), ir, clocks (port skew of ``clk`` at most 4.4 ps against 41.7 ps, clock-pin slew
28.1 ps at TT), constrained, exceptions, sdc, crossings, routing, levels and goals (die 317,448
um2). The run took about 3,935 s.

The top's hold passes by +0.065 ps at FF in shift on ``sym_ready[3]`` into
``g_lane[3].u_lane_fifo.count[1]``, where the flow read +1.52 ps. The ECO gave that register and 11
others another variant for hold (11 of them SDFHx4 in LVT), against 42 in signoff-10; the lane
FIFOs' ``sym_ready`` ends have a window of 11 to 30 ps between setup and hold, and on this one the
variant with the most hold that keeps the setup guard left 2.70 ps in the flow.

IR sum
------

.. code-block:: text

   rail    slice %    top %  sum x1.25  limit %
   VDD       0.342    1.373      2.143      3.0  PASS
   VSS       0.449    1.571      2.525      3.0  PASS
   PASS ir_drop_levels: met

No IR repair was needed, so there are no drop maps before and after. The slice's VSS drop rose from
0.354% to 0.449%, at a leaf clock buffer of the new tree.

Own checks
----------

The recipe's own checks followed on the same build (02:14 to 02:54). ``make signoff`` exited 2,
because flat timing failed the shift balance; every other own check passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - IR sum (``scripts/ir_sum.py``)
     - pass: VDD 2.143% and VSS 2.525% at 1.25 times the virus power, limit 3%
   * - flat timing (``make flat-timing``)
     - fail on the shift balance alone. func and mbist: setup +1.45 ps at SS, hold +3.42 ps at FF,
       skew of ``clk`` 39.1 ps at SS and 32.3 ps at FF against 120 ps, no loose ends. shift: hold
       +14.09 ps at SS and +1.35 ps at FF; hold into each slice's wrapper at least +101.74 ps at SS
       and +54.41 ps at FF. ``clk`` and ``wrck`` -24.58 to -3.75 ps apart at SS and -20.59 to
       1.06 ps at FF, derated, against 20 ps either way: ``g_slice[0]`` misses by 4.58 ps at SS and
       0.59 ps at FF, ``g_slice[3]`` by 0.45 ps at SS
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

The shift balance
-----------------

The gaps come from the top. Each slice's clock pins take the same view, so the gap at the first
cell behind the pins differs between slices only by where the top's trees reach the pins, and the
gaps read on the top's own extracted wires at the pins (-24.61, -3.81, -9.59, -20.45, -4.23 and
-9.22 ps at SS for slices 0 to 5) are those of flat timing to 0.06 ps. The test clock tree reaches
the ``wrck`` pins of slices 0 and 3, the two nearest the TAP on the west edge, 13 to 17 ps before
those of the other four, where in signoff-10 it reached all six within 8 ps; the core tree's
spread at the ``clk`` pins stayed at 6 ps. The slice's own balance left its two trees -0.17 ps (SS)
and 6.00 ps (FF) apart on placement estimates, against -2.12 and 2.52 ps in signoff-10. The miss is
listed in ``signoff/pending``; run wrck-balance-1 records the repair tried on this layout.

Comparison
----------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10
     - signoff-12
   * - slice setup / hold
     - +2.76 / +10.08 ps
     - +1.94 / +10.03 ps
   * - top setup / hold
     - +7.75 / +0.84 ps
     - +4.42 / +0.07 ps
   * - slice IR drop VDD / VSS
     - 0.342 / 0.354%
     - 0.342 / 0.449%
   * - top IR drop VDD / VSS
     - 1.376 / 1.574%
     - 1.373 / 1.571%
   * - IR sum x1.25 VDD / VSS
     - 2.147 / 2.410%
     - 2.143 / 2.525%
   * - shift balance at SS / FF, wrck less clk (ps)
     - -15.69 to 3.91 / -11.70 to 6.65
     - -24.58 to -3.75 / -20.59 to 1.06
   * - skew of ``clk`` across the hierarchy, SS / FF
     - 47.4 / 35.6 ps
     - 39.1 / 32.3 ps
   * - virus power slice / top
     - 141.7 / 866.7 mW
     - 141.5 / 865.2 mW
   * - synthesized cells slice / top
     - 55,327 / 9,894
     - 55,769 / 10,188
