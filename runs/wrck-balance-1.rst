wrck-balance-1: the top's ECO balances each slice's wrck pin against its clk pin
===============================================================================

Run signoff-12 missed the shift balance on two slices: flat timing read ``g_slice[0]``'s ``clk``
and ``wrck`` pins 24.58 ps apart at SS and 20.59 ps at FF, and ``g_slice[3]``'s 20.45 ps at SS,
against 20 ps, with ``wrck`` the earlier. The other four slices stood at -9.55 to -3.75 ps.

Cause
-----

Every slice has the same view, so the gap at the first cell behind a slice's pins differs from
slice to slice only by where the top's two trees reach the pins. Read at the pins on the top's own
extracted wires, in shift at SS, the gaps were -24.61, -3.81, -9.59, -20.45, -4.23 and -9.22 ps
for slices 0 to 5, those of flat timing to 0.06 ps. The core tree reached the six ``clk`` pins
within 6 ps, and the test clock tree reached the ``wrck`` pins of slices 0 and 3, the two nearest
the TAP on the west edge, 13 to 17 ps before the other four. The tree builder never compares the
two trees, because they share only the ``tap_tck`` port, and it builds the test clock tree with
the skew it allows a tree (105 ps of tree skew in signoff-12, 62 ps in signoff-10).

A first try balanced the pins in the top's tree stage on placement estimates. There the gaps read
-22.1 to 18.9 ps, twice their spread on extracted wires, and one ``BUFx2_ASAP7_75t_SL`` moved a
pin by about 18 ps, so the step chased the latest slice and was stopped before routing.

Change
------

The top's ECO stage (``flow/wrck_balance.tcl``, with ``wrck_balance`` in the top's settings)
reads the gaps at the slices' pins in shift on extracted wires, before its hold repair, and puts
one ``BUFx2_ASAP7_75t_SL`` on the ``wrck`` pin of a slice for each 18 ps by which the slice leads
the latest one. The ECO's own routing and repair then follow as before. The trial ran ``make route``
on 8 threads on a working-tree build whose layouts were byte for byte those of signoff-12, so the
top was rebuilt from its tree stage and the slice came out byte for
byte as before, then ``make`` of the flat timing reports of shift at SS and FF.

.. code-block:: text

   g_slice[0].u_slice gap -24.61 ps, 20.80 ps before the latest, 1 buffers
   g_slice[1].u_slice gap -3.81 ps, 0.00 ps before the latest, 0 buffers
   g_slice[2].u_slice gap -9.59 ps, 5.78 ps before the latest, 0 buffers
   g_slice[3].u_slice gap -20.45 ps, 16.64 ps before the latest, 1 buffers
   g_slice[4].u_slice gap -4.23 ps, 0.42 ps before the latest, 0 buffers
   g_slice[5].u_slice gap -9.22 ps, 5.41 ps before the latest, 0 buffers

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-12
     - wrck-balance-1
   * - shift balance at SS, wrck less clk (ps)
     - -24.58 to -3.75
     - -9.55 to -0.59
   * - shift balance at FF (ps)
     - -20.59 to 1.06
     - -9.09 to 1.06
   * - hold into the wrappers SS / FF (ps)
     - +101.74 / +54.41
     - +97.62 / +54.41
   * - flat hold in shift SS / FF (ps)
     - +14.09 / +1.35
     - +14.08 / +1.41
   * - top's flow: setup at SS, hold at FF in func / shift (ps)
     - +9.12, +2.88 / +1.52
     - +9.10, +2.93 / +1.58

The balance is met at both corners. Flat timing of func and mbist, the sign-off command's checks and
the project's other own checks were not run on the trial build; the change went into the flow at
be2f6a5, and its whole run (signoff-14) is the judge.
