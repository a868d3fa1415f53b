Run p40: the release bars on release 1.1
========================================

Run p40 is ``signoff run signoff/mce.toml --release -j 8`` on the layout of run p39, in the same
clone, brought from dfaf1de to commit 360a789 with ``git pull``. The commits between change documents,
run records and the sign-off record, which no stage reads, and the run reads the layout files that
run p39 left. A release run compares its figures with the sign-off record and may not write one, so it
ran without ``--record``; the record it compared with is ``runs/signoff.csv`` as run p39 wrote it.

It took 46 minutes, eight tools at a time, beside the CI run of commit 67f7433 for its first 18.

.. code-block:: text

   signoff 1.6d: mce (block, asap7)
   PASS  clocks       16 of 16 items passed, 2792 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=173.27 period_ns=0.694 setup_slack_ns=0.009142 ...
   SIGNOFF PASS mce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report says ``"release": true`` and lists no check that was not run. Against run p39 it adds one
passing check, ``record``: each of the 16 recorded figures was measured again and lies within the
record's tolerance. No ``[[fault]]`` and no ``[[extra_bench]]`` is configured, so the release bars
left no check out.
