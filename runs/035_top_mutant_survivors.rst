Run 035: the top's mutant survivors
===================================

The top's mutant check (``--only lock,design,bench,coverage,mutants`` on four
threads) caught 29 of its 30 drawn mutants and 17 of the 20 in control
logic, which passes both bars, and left four survivors::

   survivor 10 (all): rtl/fbc_lane_front.sv:143: 'slope_done_bank == 1'(index)' stuck at 1, in the logic of u_lane_2.u_front.slope_free
   survivor 91 (control): rtl/fbc_allocator.sv:230: 'kept[s] != 4'd0' stuck at 1 in 'state == DROP && kept[s] != 4'd0', in the logic of u_lane_0.u_back.u_allocator.kept
   survivor 93 (control): rtl/fbc_allocator.sv:163: u_lane_1.u_back.u_allocator.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_lane_1.u_back.u_allocator.filling
   survivor 94 (control): rtl/fbc_plane_counter.sv:90: the value after 'chroma_ready <= 1'b1;' inverted, in the logic of u_lane_3.u_front.u_counter.chroma_ready

None of the four has a legal input that changes a port of the top. The
sign-off proofs settled none of them within their minute.

Why each survives
-----------------

Mutant 10 lets the end of an allocation free both slope banks. A slope bank
is taken by a transform start and freed when the allocator enters ``DONE``
with that tile. The front's ``bank`` returns to a bank only at the next
tile's ``alloc_take``, and the allocator takes a tile only from ``IDLE``,
after it has passed through ``DONE`` with the previous one. So
``slope_free[bank]`` is already 1 whenever the other terms of the start
condition hold, and a mutant that only sets more of it to 1 changes no
start.

Mutant 91 sits in the uniform drop. At ``STREAMS`` = 12 no tile has more
than 1,216 payload bits after 111 removals, whatever their order
(``payload_bound`` in the reference model), so ``REMOVE`` always ends in
``DONE`` and ``SUM`` and ``DROP`` are never entered. This is the case of
lane mutants 20, 25 and 27 in run 007.

Mutant 93 removes the reset of ``filling`` alone, so in the cycle after the
first reset edge it still follows ``reading``. Its only use is to write the
prefetched slope into ``upcoming[winner]``, and ``winner`` is 0 by then.
``upcoming`` is read only in ``REMOVE``, which is reached only through the
``alloc_take`` that loads every stream's ``upcoming`` from the start slopes.

Mutant 94 makes ``chroma_ready`` toggle from the transform's start instead
of rising after the last Cr block. The transform's schedule does not depend
on the data, so ``cr_copy`` always comes 35 cycles after the start, in the
same cycle in which the slope writer is first ready for chroma LL2. The
toggling flag is low in that cycle and the next, so the chroma LL2 and Cr
streams are loaded one cycle late (start + 37 instead of start + 36), with
final counts. The luma streams wait for ``luma_ready`` at start + 87 as
before, so the slopes, the start slopes, the top planes and the finish of
the write-out are unchanged.

Checks
------

A scratch copy of the mutant bench (not kept) hashed every output port on
every ``clk`` and ``pclk`` edge. With each of the four survivors on, all
twelve runs gave the same hashes as with no mutant, while a caught mutant
(mutant 1) changed them. A second scratch copy read the lanes' state in
every run: no start was ever held back by ``slope_free``, no allocator
entered ``SUM`` or ``DROP`` (at most 95 removals), and every ``cr_copy`` came
35 cycles after its start.

It also showed that every core reset that the core reset run places inside
a slow tile reached the allocators in ``PICK``, with no slope read in flight,
because the removal loop is two cycles long and both offsets were even. The
later four of those rounds now wait 301 cycles instead of 300, so they
reset each allocator in ``REMOVE`` with a read outstanding (lane 1 three
times). Mutant 93 is then active in lane 1, and the ports still match.

Result
------

==========================  ==============  ==============
figure                      before          after
==========================  ==============  ==============
top mutants                 29 of 30        29 of 30
top control mutants         17 of 20        17 of 20
survivors                   10, 91, 93, 94  10, 91, 93, 94
bench step, with its build  50 s            49 s
twelve runs, simulation     2.38 s          2.52 s
core reset run              0.51 s          0.56 s
tile interval               64              64
==========================  ==============  ==============

The mutants step took 717 s before and 682 s after. Its verdicts and the
runs that caught each mutant are the same in both.
