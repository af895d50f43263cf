signoff-11: release runs and hand-off on the build of signoff-10, checkout at dd4cc32
====================================================================================

``signoff run signoff/pcd_slice.toml -j 6 --release`` and then ``signoff run signoff/pcd_top.toml
-j 8 --release`` ran on the build that run signoff-10's clean-checkout ``make signoff`` of 871c480
had made, with that checkout brought to dd4cc32. dd4cc32 differs from 871c480 only in
``runs/signoff.csv``, which signoff-10 wrote and dd4cc32 commits, so the record check of each run
compares the layouts with the figures of signoff-10. The command refuses ``--release`` together
with ``--record``, which is why the release runs follow the recorded ones. The slice's run started
during the own checks of signoff-10 in the same checkout, with 6 threads so that the two together
kept within the machine's 15 cores.

Slice
-----

.. code-block:: text

   SIGNOFF PASS pcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        72 of 72 items passed, 633 s
   PASS  sdc          30 of 30 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 1939 s
   PASS  ir           2 of 2 items passed, 2128 s
   PASS  record       18 of 18 items passed, 0 s

Every check passed under the release bars with the figures of signoff-10 (setup +2.76 ps at SS,
hold +10.08 ps at FF, IR drop 0.342% and 0.354%), and the record check matched all 18 recorded
figures. The run took about 2,270 s (19:53 to 20:30 UTC).

Top
---

.. code-block:: text

   SIGNOFF PASS pcd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  slack        72 of 72 items passed, 2236 s
   PASS  ir           2 of 2 items passed, 2469 s
   PASS  drc          3 of 3 items passed, 2602 s
   PASS  routing      6 of 6 items passed, 3065 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Every check passed under the release bars with the figures of signoff-10 (setup +7.75 ps at SS,
hold +0.84 ps at FF in shift, IR drop 1.376% and 1.574%), the level check read the slice's release
run as a pass, and the record check matched all 18 recorded figures. The run took 3,078 s (20:31 to
21:22 UTC).

Hand-off
--------

``make handoff THREADS=8`` then ran on the same build and checkout. It copied the 23 hand-off files,
wrote their manifest under dd4cc32, and its check of the views as integration reads them passed
all 26 items (``PASS handoff: 26 items``); both sign-off reports that it reads are those of the
release runs, and ended PASS. ``make integration-figures HANDOFF_RUN=signoff-11`` wrote the nine
generated tables of the integration notes from these layouts and reports, the supply table with
the one-array bump map included.

Result
------

Both levels pass ``signoff run --release``. With the clean-checkout ``make signoff`` of signoff-10
on the same build, whose own checks all passed, this meets exit criterion 1 of the requirements,
with the one qualification that the make signoff ran on 871c480 and the release runs with the
checkout at dd4cc32, which adds only the record that the first run wrote. ``signoff/pending`` still
held the ``shift_balance`` row at dd4cc32; that row names an own check, which the sign-off command
does not read, and the commit after dd4cc32 removes it, since signoff-10 met the balance.
