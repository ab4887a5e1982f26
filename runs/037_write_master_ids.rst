Run 037: the write master's AXI IDs, bench and trial top
=========================================================

Run 037 covers the write master's mend for bursts of different AXI IDs:
the testbench on the old and new RTL, mutants and coverage, and a trial top
built from the new RTL with the lane release of run 036 (the same files,
compared with ``diff -r``). Its clean ``make signoff`` was stopped once the
trial top had failed, since both would have given the same layout.

The rate with alternating IDs
-----------------------------

The ``axi_order`` run gained a part at full rate: frames of two tiles, 200
tiles in all, with FRAME_BASE, FRAME_TILES, CTRL and COMMIT written every
24 ``pclk`` cycles and CTRL.AXI_ID alternating between 0 and 1. The memory
model answers each burst 150 cycles after it is complete. A second part
runs 64 tiles under IDs 6 and 7 with responses 100 to 200 cycles late, and
lets a due response of one ID overtake older ones of the other, while
FRAMES_DONE is read every three ``pclk`` cycles.

On the RTL of ``3886b74`` (the write master of release 2.0), with the new
bench, the run failed::

   IDs at rate: mean interval 74.03 cycles, longest 143, 62 changes of ID between bursts
   BENCH FAIL cycle 19607: IDs at rate: a tile every 74.03 cycles on average and 143 at most, expected 64 while the ID changes
   IDs at rate, reordered: 0 responses returned ahead of an older one of another ID
   BENCH FAIL cycle 26637: IDs at rate, reordered: only 0 responses overtook an older one

On ``c10bd8e`` it passed::

   IDs at rate: mean interval 64.00 cycles, longest 64, 81 changes of ID between bursts
   IDs at rate, reordered: 12 responses returned ahead of an older one of another ID

A write master that takes the oldest entry whatever its ID (the compare
with the response's ID removed, in a scratch copy of ``c10bd8e``) failed
the FRAMES_DONE and interrupt checks of ``axi_order``::

   BENCH FAIL cycle 577: apb_irq raised for a frame before its last response
   BENCH FAIL cycle 602: response 1 of another ID ahead of an older one: frame counted before its last response, FRAMES_DONE 1 with 0 frames complete
   BENCH FAIL cycle 17870: IDs at rate, reordered: frame counted before its last response, FRAMES_DONE 115 with 114 frames complete

The first mend, ``033b59a``, searched the bursts in flight with
``m_axi_bid`` straight from the port. At the trial top's floorplan, on
ideal clocks and without wires, that path left 0.64 ps of setup after the
port's 610 ps input delay, so the build was stopped there. ``c10bd8e``
registers the response's valid and ID first; at its floorplan the worst
setup path was an output at +136 ps.

Mutants and coverage
--------------------

``signoff run signoff/fbc_encoder.toml --only
lock,design,bench,coverage,mutants -j 4`` on ``c10bd8e`` passed: 98.5% of
lines and 97.7% of branches, 29 of 30 mutants caught and 17 of 20 in
control. The survivors are 10, 91, 93 and 94, all in the lane's RTL, as in
run 035.

Trial top of c10bd8e
--------------------

``make top-eco-gds`` in a scratch checkout, eight threads for routing as
the Makefile pins. Global route had no overflow, and repair left setup at
+5.4 ps on its estimate (run 036: +6.6). The hold ECO found no scene
missing hold (flow: setup +35.1 ps at slow, hold +0.6 ps at fast) and
passed the database through.

Sign-off without the bench, coverage, mutants and DRC, with run 036's lane
verdict copied in, failed the electrical check::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst place2494/A 0.3478 ns (at most 0.32), place2493/A 0.3478 ns (at most 0.32)

Its ``levels`` and ``goals`` items failed only because the copied lane
verdict predates the spine's RTL and the partial run measured no bench
figure. Every other check passed: setup +36.2 ps at SS, hold +1.1 ps at
FF, clock slew 44.8 ps at TT, port skew 51.9 ps (at most 55.6), drop
1.81%. The eight project scripts after it passed, the port check with
``m_axi_bid`` no longer exempt.

Both buffers hang on ``u_left_merge.a_valid``, lane 0's ``out_valid``,
which feeds the left merge beside the lane and runs 115 um up the spine to
the write master. On global route's estimate the worst slew in the design
had 26.5 ps to spare; after detailed routing these two pins read 348 ps.
The flow's own final report shows the same two pins. ``3ebd811`` gives the
top the lane's repair margins: ``SLEW_MARGIN = 30`` and
``HOLD_SLACK_MARGIN = 15``.

The clean make signoff of c10bd8e
---------------------------------

It was started at 05:46 in a fresh clone with an empty build folder and
stopped at 06:52 during the top's route. Its lane had been built, and its
top would have been the trial's, from the same inputs at the same thread
counts.
