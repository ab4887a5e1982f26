Lane RTL comparison
===================

Sign-off's ``rtl`` check of the lane failed in run 005. It listed 367 RTL
registers without a partner in the final netlist and 344 netlist registers
without one in the RTL, and its random cycles then reported 522 registers and
16 SRAM inputs as differing, although the gate-level bench passed.

Cause
-----

No listed register was removed by synthesis. Two steps of the flow's
synthesis gave flops names that mean other bits in the RTL:

- ``memory_share`` packed neighbouring elements of each unpacked array into
  one wide word, four 16-bit slopes to a 64-bit word in the allocator and
  eight coefficients to a 96-bit word in the transform, and ``memory_map``
  named the flops by word and bit. The RTL's ``current[10][3]`` became
  ``current[2][35]``, while ``current[2][3]`` of the netlist is a bit of
  element 8. Sign-off's own read of the RTL maps the arrays element by
  element, paired the equal names and left the true partners over.
- ``fsm`` recoded the allocator's ``state`` to one-hot as ``state[5:0]``, so
  ``state[2:0]`` named other bits in the two designs, and three unnamed flops
  held the binary code.

Every other register in the list read one of these, either directly or
through the transform's queue. 27 rows were duplicates (the sign extension
of short coefficients, the two bank flops fed by one signal), which the
check pairs itself once the names agree.

Synthesis also proves 104 register bits constant (``opt_dff``, "Setting
constant"). The check matched these with constants and did not list them,
but they are RTL without a function, so they were removed from the RTL.

=============================================  ====  ==========================================
register                                       bits  why it is constant
=============================================  ====  ==========================================
``u_front.u_counter.subband_count``, level 2   88    one coefficient a block, so a count is 0 or 1
``u_back.u_packer.stage2_offset``              9     a field is at most 15 bits, so slot k stays under 15k + 1
``u_back.u_allocator.drop_bits[1:0]``          2     every stream size at ``STREAMS`` = 12 is a multiple of four
``u_front.u_writer.rate_total[1:0]``           2     the same
``u_front.u_writer.product[h][0]``             2     2730 is even and the other product is shifted by 11
``u_front.u_writer.wr_addr[7]``                1     always written as 0
=============================================  ====  ==========================================

Fix
---

The lane's synthesis maps every array to flops element by element at the
canonicalize step (``memory_collect``, ``memory_map``), which is what
``synth`` does in its fine stage anyway without the widening, and keeps the
allocator's state code (``-nofsm``). No lane array is meant as a RAM, since
the SRAMs are macros behind wrappers. The RTL change removes the constant
bits and changes no port. This is a change after the freeze at ``6d354d3``,
and its reason is the comparison report of run 005.

Results
-------

The check ran on netlists synthesized by the lane flow, through their
``1_synth.odb``, with a scratch copy of the lane's sign-off configuration.

==================================  ==============  ======================  ================================
figure                              run 005, final  arrays mapped, old RTL  arrays mapped, ``-nofsm``, new RTL
==================================  ==============  ======================  ================================
RTL registers without a partner     367             25                      0
netlist registers without one       344             6                       0
register next states                522 differ      725 of 6,491 differ     6,416 of 6,422 proved, 6 random
macro inputs                        16 differ       2 of 308 differ         308 of 308 proved
outputs                             132 proved      132 proved              132 proved
==================================  ==============  ======================  ================================

The six points on random cycles are ``u_back.u_allocator.total[1:0]`` and
four bits of one plane total in the counter. They are zero after the first
tile but have no reset, so synthesis cannot prove them constant, and 64
random runs of 20,000 cycles found no difference.

The synthesized lane has 29,589 cells (5,921.1 um2) against 29,859
(5,922.3 um2) before, and 6,420 flops against 6,428. On the changed RTL the
lane's bench passes (workload and content), with line coverage 97.70% and
branch coverage 96.70%.

Mutants
-------

The RTL change moved one mutant of the slope writer. The draw that run 007
caught as bit 1 of the product now falls on bit 2, since bit 0 is no longer
stored. Bit 2 reaches a code only in a 4/3-weighted plane with two or three
ones, whose code then falls by one, and that changes the allocation only at
a tie with an equal code whose lowest bit comes from another bit of the
product. The corner set now holds such a tile (kind ``tie_double``): the two
chroma level-2 streams, with four ones in plane p in one and two ones in
plane p + 1, its top, in the other, both codes with E = 2p + 10. The two
planes of a slope word take separate paths through the writer, so the
generator asks for a tie in a plane of each parity. Tiles 21 and 22 already
give the even one, tile 23 is added for the odd one, and the earlier tiles
are unchanged.

::

   BENCH FAIL cycle 6740: corner tile 23 beat 0: expected 00000000101165836753886554891011 got 00000000101065856753886554891011

=====================  ==============  =====================  =====================
figure                 run 007         new RTL, old vectors   new RTL, new vectors
=====================  ==============  =====================  =====================
lane mutants           26 of 30        25 of 30, 83.3%        26 of 30, 86.7%
lane control mutants   18 of 20        18 of 20, 90%          18 of 20, 90%
=====================  ==============  =====================  =====================

The survivors are those of run 007 under new numbers: the bank write enable
(13), three in the uniform drop (19, 24, 26) and the control survivors
``out_last`` (94) and ``low_offset`` (96). Both mutant runs used
``--only mutants``, on three threads (490 s) and two (709 s). The bench of
the top passes with the new tile, and the top's mutants were not rerun.

Not run here: placement, routing and timing of the changed lane, whose
allocator loop is its tightest path, and the rest of a sign-off run. The
next lane run makes them.
