Runs
====

Each row is one run of the flow from a clean checkout at the commit given.
Slack is at the SS corner with 5% derates and 25 ps setup uncertainty, in ps.
At placement, slack is taken with ideal clocks and hold is not repaired.
Overflow counts gcell edges short of tracks at global route, and DRC counts
the router's markers after detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - synth-trial
     - c5d6650
     - slice
     - synthesis
     - -179 (estimate)
     -
     -
     -
     -
     -
   * - synth-trial
     - c5d6650
     - top
     - synthesis
     - -57 (estimate)
     -
     -
     -
     -
     -
   * - place-1
     - 68af400
     - slice
     - placement
     - +4.6
     - 0
     - -23.2
     -
     -
     - 25,957 (63%)
   * - place-1
     - 68af400
     - top
     - placement
     - +40.7
     - 0
     - -5.2
     -
     -
     - 256,362 (80%)

   * - route-1
     - 0ae3908
     - slice
     - detailed route
     - +1.0
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 26,284 (64%)
   * - route-1
     - 0ae3908
     - top
     - detailed route
     - +1.4
     - 0
     - +4.1 (FF)
     - 0
     - 0
     - 255,017 (80%)

   * - route-2
     - f2e9bda
     - slice
     - repair in each mode
     - +4.1
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 26,289 (64%)
   * - route-2
     - f2e9bda
     - top
     - repair in each mode
     - +0.6
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 255,040 (80%)

   * - route-4
     - da9e2ba
     - slice
     - repair in each mode
     - +0.7
     - 0
     - +10.5 (FF)
     - 141 (all with free tracks)
     - 0
     - 26,284 (63%)
   * - route-4
     - da9e2ba
     - top
     - repair in each mode
     - -9.4
     - -117.4
     - +3.9 (FF)
     -
     - 0
     - 258,782 (82%)

   * - route-5
     - 50d69e5
     - slice
     - one ECO of every mode, row-end straps
     - -60.6
     - -3,549.8
     - +10.2 (FF)
     - 156
     - 0
     - 26,296 (63%)
   * - route-5
     - 50d69e5
     - top
     - one ECO of every mode
     - -5.2
     - -5.5
     - +1.8 (FF, shift)
     -
     - 0
     - 258,699 (82%)

   * - signoff-3
     - 78c57c8
     - slice
     - one ECO of every mode
     - +0.7
     - 0
     - +10.5 (FF)
     - 141 (all with free tracks)
     - 0
     - 26,286 (63%)
   * - signoff-3
     - 78c57c8
     - top
     - one ECO of every mode
     - -0.6
     - -1.0
     - -2.5 (FF), -3.7 (FF, shift)
     - 1
     - 0
     - 258,793 (82%)

   * - signoff-4
     - 9ace186
     - slice
     - one ECO of every mode
     - +0.7
     - 0
     - +10.5 (FF)
     - 141 (all with free tracks)
     - 0
     - 26,286 (63%)
   * - signoff-4
     - 9ace186
     - top
     - one ECO of every mode
     - -0.6
     - -1.0
     - -2.5 (FF), -3.7 (FF, shift)
     - 1
     - 0
     - 258,793 (82%)
   * - signoff-5
     - 72ae1ef
     - slice
     - one ECO of every mode
     - +0.7
     - 0
     - +10.5 (FF)
     - 141 (all with free tracks)
     - 0
     - 26,286 (63%)
   * - signoff-5
     - 72ae1ef
     - top
     - one ECO of every mode
     - -0.6
     - -1.0
     - -2.5 (FF), -3.7 (FF, shift)
     - 1
     - 0
     - 258,793 (82%)
   * - signoff-6
     - e0d6040
     - slice
     - one ECO of every mode
     - +1.1
     - 0
     - +10.4 (FF)
     - 161 (all with free tracks)
     - 0
     - 26,351 (63%)
   * - signoff-6
     - e0d6040
     - top
     - one ECO of every mode
     - +0.1
     - 0
     - +4.1 (FF), +2.9 (FF, shift)
     - 1 (with free tracks)
     - 0
     - 258,772 (82%)
   * - signoff-8
     - 279be42
     - slice
     - one ECO of every mode
     - +0.7
     - 0
     - +9.0 (FF)
     - 169 (all with free tracks)
     - 0
     - 26,330 (63%)
   * - signoff-8
     - 279be42
     - top
     - one ECO of every mode
     - -0.4
     - -0.4
     - +1.8 (FF), +0.6 (FF, shift)
     - 1 (with free tracks)
     - 0
     - 258,754 (82%)
   * - signoff-9
     - 421add5
     - slice
     - one ECO of every mode
     - +0.8
     - 0
     - +9.9 (FF)
     - 405 (all with free tracks)
     - 0
     - 26,302 (63%)
   * - signoff-9
     - 421add5
     - top
     - one ECO of every mode
     - +9.2
     - 0
     - +3.9 (FF), +3.2 (FF, shift)
     - 1 (with free tracks)
     - 0
     - 258,701 (82%)
   * - signoff-10
     - 871c480
     - slice
     - one ECO of every mode
     - +1.7
     - 0
     - +10.1 (FF)
     - 366 (all with free tracks)
     - 0
     - 26,255 (63%)
   * - signoff-10
     - 871c480
     - top
     - one ECO of every mode
     - +9.1
     - 0
     - +6.0 (FF), +1.2 (FF, shift)
     - 1 (with free tracks)
     - 0
     - 258,792 (82%)
   * - signoff-12
     - f27b0d7
     - slice
     - one ECO of every mode
     - +1.0
     - 0
     - +10.2 (FF)
     - 264 (all with free tracks)
     - 0
     - 26,215 (63%)
   * - signoff-12
     - f27b0d7
     - top
     - one ECO of every mode
     - +9.1
     - 0
     - +2.9 (FF), +1.5 (FF, shift)
     - 4 (all with free tracks)
     - 0
     - 258,841 (82%)
   * - signoff-14
     - be2f6a5
     - slice
     - one ECO of every mode
     - +1.0
     - 0
     - +10.2 (FF)
     - 264 (all with free tracks)
     - 0
     - 26,215 (63%)
   * - signoff-14
     - be2f6a5
     - top
     - one ECO of every mode
     - +9.1
     - 0
     - +2.9 (FF), +1.6 (FF, shift)
     - 4 (all with free tracks)
     - 0
     - 258,841 (82%)

The route-1 rows are from ``make ci`` on a clean clone of 0ae3908, which gave
the same figures as the run that the record describes.

The route-2 rows are the flow's own timing of ``6_final`` in the functional
mode, after the repair sessions in shift, mbist and func, from the run that the
whole sign-off runs of signoff-2 read. The whole
sign-off runs of the two passes, with every check, are recorded in
``signoff-1.rst`` and ``signoff-2.rst``, and their figures in ``signoff.csv``.

Records: ``synth-trial.rst`` (the first synthesis and the slice count),
``place-1.rst`` (both levels placed), ``route-1.rst`` (clock trees and
routing at both levels), ``mutants-1.rst`` (why the mutant check could not
start), ``mutants-2.rst`` (its cause and the tests for the survivors),
``mutants-3.rst`` (the check with tests for the last survivors),
``signoff-1.rst`` (the first whole sign-off runs), ``signoff-2.rst``
(the whole runs at RTL freeze), ``rtl-check.rst`` (the slice's rtl check),
``floorplan-1.rst`` (the re-cut floorplan), ``route-3.rst`` (runs route-3 and
route-4), ``ir-1.rst`` to ``ir-4.rst`` (the IR runs of the new grid and their
repairs), ``ports-1.rst`` (the top's port paths and the ECO of every mode),
``shift-balance.rst`` (wrck against clk in shift), ``signoff-3.rst`` (the
whole runs of the closure, cut off at the top), ``signoff-4.rst`` (the
recorded whole runs and own checks), ``eco-modes-1.rst`` (which modes the
ECO's hold-pad walk sees, with its script ``eco-modes-1.tcl``),
``sdc-split-1.rst`` (the slice's shift window on a clock, with its change
``sdc-split-1.patch``), ``signoff-5.rst`` (the release run of 72ae1ef),
``ir-5.rst`` (the row-end straps added after the tree), ``unpad-1.rst`` (hold
buffers taken out or made faster on the top's setup-tight ends) and
``signoff-6.rst`` (the recorded whole runs of e0d6040, both levels SIGNOFF
PASS), ``signoff-7.rst`` (the release runs on that build, both levels
SIGNOFF PASS), ``clock-balance-1.rst`` (the slice's wrapper tree balanced to
its core tree, and the ECO's faster registers), ``tree-view-1.rst`` (the
top's tree builder aimed at each slice's ``clk`` pin, not taken, with its
change ``tree-view-1.patch``) and ``signoff-8.rst`` (the recorded whole runs
of 279be42, both levels SIGNOFF PASS), ``ir-6.rst`` (one bump array with the rails
alternating, and the landing straps at the slice pin ends) and ``signoff-9.rst`` (the
recorded whole runs of 421add5, both levels SIGNOFF PASS, with the clock-reach buffers and the
ECO's hold registers that its scratch build called for) and ``clock-reach-1.rst`` (far clock pins
moved to the nearest leaf against the shift balance, with its change ``clock-reach-1.patch``, which
871c480 takes into the flow), ``signoff-10.rst`` (the recorded whole runs of 871c480, both levels
SIGNOFF PASS and every own check passed) and ``signoff-11.rst`` (the release runs and the hand-off on
that build, both levels SIGNOFF PASS), ``mutants-4.rst`` (the mutant check after the DROPPED count
change), ``signoff-12.rst`` (the recorded whole runs of f27b0d7, both levels SIGNOFF PASS, the shift
balance missed), ``signoff-13.rst`` (the slice's release run on that build) and
``wrck-balance-1.rst`` (the top's ECO balances each slice's ``wrck`` pin against its ``clk`` pin,
which be2f6a5 takes into the flow) and ``signoff-14.rst`` (the recorded whole runs of be2f6a5, both
levels SIGNOFF PASS and every own check passed).

Rows route-4 and route-5 are the flow's own timing of ``6_final`` from the
working tree that landed as the commit given. The signoff-3 to signoff-5 rows
are the flow's figures of the clean checkouts on which ``make signoff`` ran;
the three commits differ only outside the flow's inputs, and the flow's figures were
the same (signoff-5's final layouts were byte for byte those of signoff-4). The
signoff-6 rows are the flow's figures of the clean checkout of e0d6040, whose
final layouts were byte for byte those of the scratch runs ir-5 and unpad-1.
The signoff-8 rows are the flow's figures of the clean checkout of 279be42,
whose final layouts were byte for byte those of trial clock-balance-1 with
its last ECO; the top's flow read -0.38 ps of setup at SS where sign-off read
+0.38 ps on the same layout. The signoff-9 rows are the flow's figures of the
clean checkout of 421add5, whose final layouts were byte for byte those of the
scratch build that its record describes. The signoff-10 rows are the flow's figures of the clean
checkout of 871c480, whose final layouts were byte for byte those of trial
clock-reach-1.
The signoff-12 rows are the flow's figures of the clean checkout of f27b0d7, whose final
layouts were byte for byte those of a working-tree build of the same design; sign-off read the
slice's setup at +1.94 ps where the flow read +0.96 ps, and the top's hold at FF in shift at
+0.065 ps where the flow read +1.52 ps. The signoff-14 rows are the flow's figures of the clean
checkout of be2f6a5; its slice was byte for byte that of signoff-12, and its top that of trial
wrck-balance-1.
