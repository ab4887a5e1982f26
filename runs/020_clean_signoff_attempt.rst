Clean make signoff with --record and --release: attempt
=======================================================

The closing run of the closure work is one ``make signoff`` from a clean
checkout whose figures go to ``runs/signoff.csv``. It was started at
commit ``f6cb29c`` (the flow and RTL of run 016 and run 014; only the
pending list differed) in a clean clone with an empty build folder, as
``make signoff "SIGNOFF_RECORD=--record --release"``.

What happened
-------------

- The lane was built from synthesis to GDS and its release in about two
  hours and ten minutes. The project's lane checks passed, the lane's scan
  shift simulation included.
- The lane's sign-off stopped with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  ``--record`` and ``--release`` cannot be given in one run: the record
  must be written by a run of its own and committed, and the release run
  then compares its figures with it.
- The top's build reached detailed routing about two and a half hours in.
  The machine was then shut down, and the build folder was lost with its
  cache. No sign-off figure of this attempt exists, and none is used in
  the README.

What it changes
---------------

The order that the release needs is: ``make signoff
SIGNOFF_RECORD=--record``, commit ``runs/signoff.csv``, then ``signoff run
signoff/fbc_lane.toml --release`` and the same for the top (or the top's
ECO configuration, as ``make signoff`` chooses it) on the same databases.
The README's use section says so.

Not checked
-----------

Everything after the top's detailed routing: the top's sign-off, the
record, the release verdicts and the hand-off views of this attempt.
