Lane mutants
============

The lane's first full sign-off run (run 005) caught 24 of its 30 drawn mutants (80%,
85% needed) and 18 of the 20 in control logic. The lane is tested where it
stands, by the top's testbench, and its configuration ran only
``+test=workload``. The workload has no stream without coefficients and no
tie between nonzero codes, so two of the survivors had no input that
reached them.

The lane's bench now also runs ``+test=content``, which sends the natural
tiles and every corner tile to every lane. This catches the slope writer's
``held_empty`` held at 0 (mutant 4) on the flat and checkerboard tiles,
whose all-zero streams it codes with one plane.

Mutant 29 clears bit 1 of the product in the slope writer's mantissa. With
Q(s) = 2048 that bit is always 0, and with Q(s) = 2730 it reaches the code
only for a plane with a single one, whose product is 2730 itself. The code
then falls by one, from E x 1024 + 341 to E x 1024 + 340. The only code it
could change places with is an equal one of another 4/3-weighted stream with
a count of a power of two, and only when the lower-stream rule decides
between them just over the budget. The vector generator now builds such
tiles (corner kind ``tie_single``): the two chroma level-2 streams with two
ones in plane p and a single one in plane p + 1 at the top, both with
E = 2p + 9. Two of them were added at the end of the corner set, so the
earlier tiles are unchanged.

::

   BENCH FAIL cycle 3492: corner tile 21 beat 0: expected 0000000032116662f08766f0894589f0 got 0000000032106664f08766f0894589f0

=====================  ==============  ==============
figure                 before          after
=====================  ==============  ==============
lane mutants           24 of 30, 80%   26 of 30, 86.7%
lane control mutants   18 of 20, 90%   18 of 20, 90%
top mutants            29 of 30        29 of 30
top control mutants    17 of 20        17 of 20
tile interval          64.00           64.00
=====================  ==============  ==============

Four lane survivors have no input that changes a lane port:

- mutants 20, 25 and 27 sit in the uniform drop (``drop_bits``,
  ``drop_sum`` and the ``kept`` decrement in ``DROP``). At ``STREAMS`` = 12
  no tile has more than 1,216 payload bits after 111 removals, whatever the
  order (``payload_bound`` in the reference model, from the subbands' top
  planes), so ``REMOVE`` always ends in ``DONE`` and ``SUM`` and ``DROP``
  are never entered;
- mutant 13 holds the write enable of coefficient bank 1 at 1. The packer's
  reads then also write the front's data into the word being read, but the
  read returns the old word, the packer reads every word once per tile, and
  the transform writes all 77 words of a bank before the next pack reads
  it.

Two control survivors remain. Mutant 94 inverts ``out_last``, which the
spine leaves unconnected, so no test at the top's ports can see it. Only a
bench of the lane alone could check it, and such a bench would not count at
a release. Mutant 96 inverts ``low_offset`` in the transform. The schedule
of the transform does not depend on the data, and the mutant only holds
some coefficient writes for a cycle while the next block is absent. With
every burst correct, the content run takes 7,588 cycles against 7,583 on
the old vectors and 8,011 against 8,015 on the new ones, and the tile
interval is unchanged. The specification gives the transform time only as
a bound, so no check from it can catch the mutant.

The sign-off proofs settled none of these six within their minute, and no
formal proof was made.

Both levels were run with ``--only lock,design,bench,mutants`` on four
threads. The lane took 87 s for its two bench runs and 402 s for mutants,
and the top 57 s for its eleven runs and 851 s for mutants. Coverage and the
gate-level runs were not repeated, and the lane's gate-level check now has
the content run to simulate as well.
