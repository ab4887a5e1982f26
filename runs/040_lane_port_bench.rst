Run 040: the lane's bench at its own ports, and the out_last fault
===================================================================

Run 040 covers the function checks of ``e750eeb``, which adds a bench of
``fbc_lane`` at its own ports. Nothing in the RTL, the flows or the
constraints changed, and no layout was built in this run.

Why
---

A one-line fault in the burst buffer passed every test in CI::

   out_last  <= pull && read_index == 4'd15;   (as designed)
   out_last  <= pull && read_index != 4'd15;   (the fault)

With it, ``out_last`` of ``fbc_lane`` is high with beats 0 to 14 of every
burst and low with beat 15. The spine leaves each lane's ``out_last`` open,
so no port of ``fbc_encoder`` shows it, and the lane was tested only where
it stands, through the block's bench. Only the lane's own ports show the
fault, and no bench watched them.

The bench
---------

``tb/fbc_lane_tb.sv`` (top ``fbc_lane_tb``) instantiates the lane alone,
with its default ``STREAMS`` of 12, since a bench overrides no parameter.
The fault does not depend on ``STREAMS``. The bench is written from the
specification's section Lane ports:

- It sends the reference model's tiles (``tests/cases``) as 32 beats each,
  one beat at most every second cycle, with ``in_data`` random between
  beats. A tile starts only while ``tile_ready`` is high and at least 192
  cycles after the last beat of the tile before.
- It pulls every burst with 16 pulls, the first only while ``burst_ready``
  is high and at least 48 cycles after the previous burst's last pull.
- In every cycle after reset has acted, it checks that ``out_valid`` equals
  the pull of two cycles before.
- It compares each beat with the model's bursts.
- It checks that ``out_last`` is high with beat 15 of a burst and low
  with every other beat, and low whenever ``out_valid`` is low.
- It checks that ``tile_ready`` and ``burst_ready`` fall in the cycle after
  the beat or pull that they admitted, and that ``tile_ready`` rises at the
  first edge after reset.
- It checks that ``tile_ready``, ``burst_ready``, ``out_valid`` and
  ``out_last`` are 0 in reset.

The bench drives its inputs 0.1 ns after each rising edge. The lane takes
``in_data`` on a gated clock that rises a delta after ``clk``, so inputs
changed on the edge itself raced it; the bench's first version drove
them on the edge, and its first run read wrong beats.

It is an ``[[extra_bench]]`` of ``signoff/fbc_lane.toml`` with three runs:

=================================  =====  ======  ======  ======
run                                tiles  bursts  beats   cycles
=================================  =====  ======  ======  ======
``+set=corner``                    24     24      384     6,291
``+set=natural +gaps +seed=1``     24     24      384     7,042
``+set=workload +gaps +seed=2``    96     96      1,536   27,664
=================================  =====  ======  ======  ======

Sign-off runs an extra bench in coverage and mutants, not in its bench
check, and not at a release. ``make lane-port-bench`` runs it through
sign-off's coverage check.

The fault
---------

``tests/faults/out_last_inverted.patch`` is the fault above. It is listed
as a ``[[fault]]`` of the lane's configuration, so sign-off plants it in a
copy of the project and runs ``make lane-port-bench``. That run must fail
and print ``out_last 1 with beat 0 of burst 0``:

- Planted by hand in a copy of the sources, the bench's corner run failed
  at cycle 295 with ``out_last 1 with beat 0 of burst 0``.
- ``signoff run signoff/fbc_lane.toml --only faults``: PASS, 1 of 1,
  "the command exited with 2 and printed 'out_last 1 with beat 0 of burst
  0'" (100 s). The command passed on the clean copy.

Function checks with the bench
------------------------------

``signoff run signoff/fbc_lane.toml --only lock,design,bench,coverage,mutants -j 4``
on ``e750eeb``'s sources passed each check:

==========  ==========================================================
check       run 040
==========  ==========================================================
bench       5 of 5, the block's bench with the lane in place
coverage    97.7% of lines (636 of 651) and 96.7% of branches (264 of
            273) with both benches, the same as by the block's bench
            alone, which is what binds at a release
mutants     26 of 30 and 19 of 20 in control with both benches; 26 of 30
            and 18 of 20 by the block's bench alone
==========  ==========================================================

Sign-off's own draw holds this fault: control mutant 94,
``rtl/fbc_burst_buffer.sv:99: 'read_index == 4'd15' inverted, in the logic
of u_back.u_burst_buffer.out_last``, is caught by the lane bench's corner
run, and it is the one that the block's bench alone misses. The survivors
are four among all mutants (a coefficient bank's write enable stuck at 1,
and three in the allocator's registers and sums) and one in control,
``u_front.u_transform.low_offset`` inverted.

CI
--

``.ci/run`` on a clean clone of ``e750eeb`` with an empty HOME passed
(exit 0, about 17 minutes beside a ``make signoff`` run). Its lane run is
now ``--only lock,design,bench,coverage,faults``, so CI runs the lane bench
in coverage and plants the fault.
