Hold ECO stage on a database that misses hold: the margin
=========================================================

Runs 015 and 016 met hold without the hold ECO stage (``make top-eco``),
which then passed the routed database through unchanged. Since run 013,
whose route left 452 markers, the stage had not repaired a database that
needed it. This run gave it one: the routed top of run 016, timed with a
raised hold uncertainty on ``clk`` so that fast-corner hold fails, in a
scratch folder of its own (wrapper SDCs that source the top's two SDCs and
then raise the hold uncertainty; the lane release of run 014; 4 threads).
The flow's files were not changed.

What was run
------------

- Case a: hold uncertainty 25 ps (15 ps more), ECO margin 10 ps. FF hold
  before repair -13.0 ps; repair worked on 4,541 endpoints and added 3,893
  cells (0.5% of the cell area); 11,965 nets were routed again, with those
  of 4,249 neighbouring cells.
- Case b: hold uncertainty 14 ps (4 ps more), ECO margin 2 ps. FF hold
  before repair -2.0 ps; repair worked on 13 endpoints and added 11
  buffers; 57 nets were routed again, with those of 14 neighbouring cells.

Detailed routing
----------------

- Case a: the detailed route ended its first iteration with 4,629
  violations after 35 minutes and its second with 3,702. It was stopped
  there as not converging.
- Case b: the detailed route ended its first iteration with 549
  violations. The machine was shut down while the second iteration ran, so
  no final marker count, hold after repair or GDS exists, and the scratch
  folder with its logs was lost with the machine's cache. The figures
  above are those the stage printed while it ran.
- The stage's timing before repair agrees with sign-off's: with 4 ps
  more uncertainty, case b read -2.0 ps at FF where run 016's sign-off
  read +2.0 ps at the nominal 10 ps.

Finding
-------

The stage repairs every endpoint within its margin of the target, not only
the failing ones. With the default margin of 10 ps (``TOP_ECO_MARGIN`` in
the top's ECO make file), a miss of a few picoseconds becomes a repair of
thousands of endpoints, and a reroute of that size did not converge in
case a. Since the stage's timing before repair agrees with sign-off's, a margin
of about 2 ps is enough to cover the difference between the two, and kept
case b to 11 buffers.

The margin has not been changed: no run has yet shown case b's route
ending clean and hold passing after it, and the release run that should
follow reads the stage as committed. The item stays open in the README.

Not checked
-----------

The routed result of case b (markers, hold and setup after the ECO, DRC,
LVS); any margin between 2 and 10 ps; the scan_shift mode's repair on its
own.
