ir-6: one bump array with the rails alternating, and landing straps at the slice pin ends
=========================================================================================

The requirements' floorplan puts the VDD and VSS bumps on a 50 um pitch, the pitch between
neighbouring bumps of either rail. The earlier map had one 50 um array for each rail, the VSS array
offset by 25 um in x and y: 126 VDD and 120 VSS pads on the 739 x 430 um die, neighbouring VDD and
VSS pads 35.4 um apart. ``scripts/bump_map.py`` now writes one array of 15 columns and 9 rows at a
50 um pitch, centred on the die, with VDD and VSS alternating along every row and column and VSS at
the corners: 67 VDD and 68 VSS pads, each over two or three M9 straps of its net.

The runs used the layouts of ``make gds THREADS=8`` in a scratch checkout of b1a2e03 (the layouts of
signoff-8) with the changes below, and ``signoff run --only ir -j 4`` on a copy of
``signoff/pcd_top.toml`` that sets ``macro_mw.pcd_slice`` to 142.0 mW, the slice's virus power in
signoff-8, because a run with ``--only`` takes no power from the slice's own run.

Before the repair
-----------------

On the signoff-8 top with the new map:

.. code-block:: text

   pass drop/VDD: 1.4423 % (at most 1.8), 10.1 mV at g_slice[4].u_slice (369.63, 102.34)
   fail drop/VSS: 1.9166 % (at most 1.8), 13.4 mV at g_slice[2].u_slice (611.55, 326.98)

The solver's currents show where the drop lies. Sign-off places a slice's current at the two ends of
each of its M6 supply pins. On a VSS pin of slice 2, 1.35 mA ran 3.44 um on M6 from the west end to
the first M7 landing and 1.30 mA ran 5.7 um from the east end, and the landings farther in carried
0.25 mA or less. At 0.38 ohm a square on a 0.288 um pin, those two stretches alone account for about
6 and 10 mV. The planned M7 straps, at a pitch of 6.048 um, land 3.46 um (VSS) and 0.43 um (VDD)
inside a slice's west edge and 5.7 um (VSS) and 2.7 um (VDD) inside its east edge, which is why VSS
dropped more than VDD, and the sparser bumps of one rail raised what the mesh adds on top.

Repair
------

``flow/grid.tcl`` adds local straps to the top's core grid, one set for each column of slices,
at offsets from the slice's west edge that ``flow/pcd_top/settings.tcl`` gives: VSS at 1.44 um, VSS
at 231.3 um and VDD at 232.25 um, each 0.544 um wide on M7 over the full core height. The slice's
macro grid lands the M6 pins on them as on the planned straps, so each slice gains 41 VDD and 84
VSS landings (1,640 and 1,680). A first try that put the straps into the slice's macro grid itself
lost the landings on the planned straps (4,778 M6 to M7 via arrays against 23,198) and dropped 5.26%
on VDD. It was stopped and is not part of the change.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (two arrays)
     - one array, before repair
     - one array, with the landing straps
   * - top drop VDD
     - 1.333%
     - 1.442%
     - 1.377% (9.64 mV) at ``g_slice[5]``
   * - top drop VSS
     - 1.502%
     - 1.917%
     - 1.576% (11.0 mV) at ``g_slice[0]``
The repaired scratch top's own timing read +5.04 ps of setup at SS and -1.70 ps (func) and -2.88 ps
(shift) of hold at FF after its ECO. That layout is not signed off: the next layout run, with the RTL
changes made with it, sets the timing that is.

.. list-table::

   * - .. image:: ../doc/images/ir6_top_vss_before.png
     - .. image:: ../doc/images/ir6_top_vss_after.png
   * - .. image:: ../doc/images/ir6_top_vdd_before.png
     - .. image:: ../doc/images/ir6_top_vdd_after.png

The maps (VSS above, VDD below; before the repair on the left) show the worst drop within 3 um of
each 1.5 um pixel, from black to red at 1.8% (``scripts/ir_map.py VOLTAGE.csv 0.7 1.8 OUT.png 1.5
3.0``). Each slice appears as the single point that sign-off reports for it.

Not checked here: the slice's own drop with the new landings (its feed points gained the new
landings, ``signoff/pcd_slice.feeds.toml``), and the sum of the levels, both of which the next
whole run measures.
