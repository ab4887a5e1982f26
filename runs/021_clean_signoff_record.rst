Clean make signoff with --record
================================

Run 021 is ``make signoff SIGNOFF_RECORD=--record`` from an empty build
folder at commit ``72139c3``, whose RTL, flows, constraints and sign-off
configurations are those of lane run 014 and top run 016. It wrote both
levels' figures to ``runs/signoff.csv``. Threads were those of the
Makefile: eight for the flows' multi-threaded steps and four for each
sign-off run.

Times
-----

===============================  ==========================
step                             wall time
===============================  ==========================
lane, synthesis to GDS and views 47 minutes (detailed routing 31 minutes)
lane sign-off                    15 minutes, beside the top's build
top, synthesis to GDS            40 minutes (detailed routing 20 minutes)
top hold ECO                     passed through: ``repair none``
top sign-off                     42 minutes (DRC 41, mutants 35, side by side)
project checks                   about 5 minutes
===============================  ==========================

The whole run took 2 hours and 10 minutes, against about four and a half
hours on the machine of runs 014 to 020; the flow and its thread counts
are unchanged.

Result
------

Every figure repeats runs 014 and 016 to the last digit that sign-off
prints: the flows are deterministic at fixed thread counts.

=============================  ================  ================
figure                         lane (run 014)    lane (run 021)
=============================  ================  ================
setup, func SS                 +82.9 ps          +82.9 ps
hold, func FF                  +10.2 ps          +10.2 ps
cell area                      5,114.65 um2      5,114.65 um2
cells after synthesis          29,584            29,584
placed cells                   33,251            33,251
power at the workload, TT      19.59 mW          19.59 mW
static drop                    0.33%             0.33%
DRC, router markers            0, 0              0, 0
=============================  ================  ================

=============================  ================  ================
figure                         top (run 016)     top (run 021)
=============================  ================  ================
setup, func SS                 +25.6 ps          +25.6 ps
hold, func FF                  +2.0 ps           +2.0 ps
hold, scan_shift FF            +2.0 ps           +2.0 ps
cell area                      2,594.23 um2      2,594.23 um2
power at the workload, TT      83.6 mW          83.6 mW
static drop VDD, VSS, sensor   1.41, 1.81, 0.10% 1.41, 1.81, 0.10%
flat, func setup slow          +34.0 ps          +34.0 ps
flat, func hold fast           +2.0 ps          +2.0 ps
=============================  ================  ================

Verdicts, as printed::

   SIGNOFF FAIL fbc_lane (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed: fbc_lane

The lane failed on one item only::

   fail pending/*: nothing fails under the pending row fbc_lane:record: remove the row

Sign-off fails a pending row under which nothing fails. The three rows
that the previous session restored to ``signoff/pending`` (the record of
each level and the top's level check) could only be stale in a recording
run, so the pending list was emptied (``040dabf``) while the top was still
being built, and the lane's sign-off was run again on the same databases
with ``--release`` (four threads, 16 minutes)::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

That run wrote the lane's report that the top's level check reads, so the
top's sign-off in the same ``make signoff`` passed its level check. Every
project check passed: the floorplan and bump checks, the SLVT share (0%
at both levels), SRAM power (2.552 to 2.563 mW), the IR sum (VDD 1.743%,
VSS 2.063%, VDD_SENSOR 0.101%), the scan shift of all ten chains on the
routed top and both of the lane's, the four-state run, and flat timing
in both modes at slow and fast. The top's figures were committed in
``0dd5fa7``.

The top's sign-off was then run on the same databases with ``--release``
and its own output folder (four threads, 51 minutes, beside run 022's
build)::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff NOTES_TOP_RUN=021 NOTES_LANE_RUN=021`` on these databases
built every view: the abstract read back with 0 shapes in the notch, the
timing model within 3.35 ps of the block at 1,005 port values a corner,
and the netlists and SDCs read back. It ended failed on its last step
only, because the six generated tables of the integration notes name runs
016 and 014 where the new ones name run 021; with the run numbers set
aside, each table equals the committed one.

What it decides
---------------

A recording run must start with no pending row that its own record
clears. Because ``make signoff`` itself exited with a failure, release 1.0
rests on run 022, a plain ``make signoff`` from a clean checkout at
``0dd5fa7`` with the record committed.
