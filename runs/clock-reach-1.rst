clock-reach-1: far clock pins moved to the nearest leaf, against the shift balance of signoff-9
==============================================================================================

Run signoff-9 missed the shift balance: flat timing read ``g_slice[4]``'s ``clk`` and ``wrck`` pins
24.11 ps apart at SS, against 20 ps, and the skew of ``clk`` across the hierarchy rose from 27.6 ps
(signoff-8) to 72.4 ps. The slice's tree stage of 421add5 gives each register clock pin farther
than 30 um from its leaf driver a BUFx4 of its own (14 pins). That buffer makes those registers
later than the rest, and the top, which balances a slice's registers through the insertion delay
of its timing view, then brings ``clk`` to every slice's pin earlier.

This trial moves each far pin onto the nearest leaf net of the same tree instead (the tree builder
names them ``clknet_leaf_N_ROOT``), which keeps its latency with the other registers', and buffers
a pin only where no leaf lies within the reach. The change is ``runs/clock-reach-1.patch`` against
72ce302. It ran ``make gds`` and ``make flat-timing`` in a scratch checkout of 72ce302 with the
patch, on top of the build of signoff-9, so the stages from the slice's tree on were redone. No
sign-off run judged its layouts, so it is not part of the flow.

The tree stage moved 13 pins to leaves 1.8 to 12.3 um away and buffered one (a ``wrck``
synchronizer stage 30.1 um from its driver).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9
     - clock-reach-1
   * - shift balance at SS, wrck less clk, late (ps)
     - 4.50 to 24.11
     - -15.69 to 3.91
   * - shift balance at FF, late (ps)
     - 4.91 to 19.57
     - -11.70 to 6.65
   * - hold into the wrappers, SS / FF (ps)
     - +90.90 / +35.79
     - +120.32 / +48.84
   * - skew of ``clk`` across the hierarchy, SS / FF (ps)
     - 72.4 / 54.1
     - 47.4 / 35.6
   * - flat setup at SS / hold at FF in func (ps)
     - +1.16 / +5.07
     - +2.07 / +5.80
   * - flat hold at FF in shift (ps)
     - +2.60
     - +2.75
   * - flow slack of the slice, setup SS / hold FF (ps)
     - +0.80 / +9.86
     - +1.67 / +10.08
   * - flow slack of the top, setup SS / hold FF in shift (ps)
     - +9.21 / +3.16
     - +9.14 / +1.18

The balance is met on every slice at both corners, and the skew falls by a third. The mbist mode's
flat timing was not run to the end, and the sign-off command did not run on these layouts: its
slack, clock and IR checks, and the top's thin ``sym_ready`` ends, are unjudged by this trial. The
change was then taken into the flow (871c480) and judged by the whole runs of signoff-10, whose
final layouts are byte for byte those of this trial.
