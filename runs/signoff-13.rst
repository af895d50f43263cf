signoff-13: the slice's release run on the build of signoff-12, checkout at 7937834
==================================================================================

``signoff run signoff/pcd_slice.toml -j 6 --release`` ran on the build that run signoff-12's
clean-checkout ``make signoff`` of f27b0d7 had made, with that checkout brought to 7937834
(02:16 to 02:59 UTC, beside signoff-12's own checks). 7937834 adds to f27b0d7 the ``stalls`` part
that leaves drops waiting at a BIST start (74ab599), its run record mutants-4, and
``runs/signoff.csv`` as signoff-12 wrote it, so the bench, coverage, gate-level and mutant checks
ran with the final testbench and the record check compared the layouts with signoff-12's figures.

.. code-block:: text

   SIGNOFF PASS pcd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        72 of 72 items passed, 803 s
   PASS  sdc          30 of 30 items passed, 2125 s
   PASS  ir           2 of 2 items passed, 2098 s
   PASS  drc          3 of 3 items passed, 2369 s
   PASS  mutants      2 of 2 items passed, 2587 s
   PASS  record       18 of 18 items passed, 0 s

Every check passed under the release bars with the figures of signoff-12 (setup +1.94 ps at SS,
hold +10.03 ps at FF, IR drop 0.342% and 0.449%), the bench passed all 12 runs with the final
``stalls`` case files, coverage was 97.4% of lines and 95.8% of branches, the mutant check caught
28 of 30 and 20 of 20, and the record check matched all 18 recorded figures. The run took about
2,590 s.

The top's release run and ``make handoff`` were not run on this build: signoff-12 missed the
project's shift balance, and the flow's repair for it (be2f6a5) builds a different top.
