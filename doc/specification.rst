Richford-FBC specification
==========================

Richford-FBC is the frame buffer compression encoder of the SoC memory
subsystem. It takes tiles of 16x16 pixels in 10-bit YCbCr 4:2:0 on a 128-bit
AXI4-Stream slave, compresses every tile to exactly 256 bytes, and writes each
result as one 16-beat AXI4 write burst. Four identical encoder lanes
(``fbc_lane``, instances ``u_lane_0`` to ``u_lane_3``) do the compression. The
top level ``fbc_encoder``, called the spine, deals whole tiles to the lanes,
returns their bursts to the AXI4 write master, and holds the APB register
file and the interface of the thermal and voltage sensor ``fbc_sensor``.

The process is ASAP7 with the kit's fakeram7 SRAM views. The core clock
``clk`` runs at 900 MHz (1.111 ns) at the SS corner, 0.63 V, 100 C. The APB
clock ``pclk`` runs at 200 MHz and is asynchronous to ``clk``.

Ports and registers are specified in the interface specification. This
document gives the function, the microarchitecture, the floorplan and the
plans for clocks, power and test.

The RTL is frozen at commit ``6d354d3``. A later change to it needs a reason
from a sign-off or flow report, a review finding or a failing test, and is
recorded with that reason in the run records.

Levels
------

========================  ==========================  ======================
Level                     Module                      Instances
========================  ==========================  ======================
top (spine)               ``fbc_encoder``             1
hardened partition        ``fbc_lane``                ``u_lane_0`` to ``u_lane_3``
black box                 ``fbc_sensor``              ``u_sensor``
========================  ==========================  ======================

Each lane holds five SRAMs, so the flat design holds 20 SRAMs and the sensor,
21 macros.

The lane parameter ``STREAMS`` sets the number of plane streams a tile is
priced in. The legal values are 12 to 16. It changes area, never the tile
rate. Its value is set in the RTL default of ``fbc_lane``, 12 in the
delivered block, and is never overridden at instantiation, so every lane is
the same hardened block.

Compression function
--------------------

This section is bit-exact. The reference model implements it and the RTL must
produce the same bursts.

Tile format
~~~~~~~~~~~

A tile is 32 beats. Beat *b* carries samples 12b to 12b+11, sample 12b+j in
``tdata[10j+9:10j]``. Bits 127:120 are zero and are not read. The 384
samples of a tile are, in order, 256 Y samples of the 16x16 tile in raster
order, 64 Cb samples of the 8x8 block in raster order and 64 Cr samples in
raster order. ``tlast`` marks beat 31 and ``tuser[0]`` marks beat 0 of the
first tile of a frame.

Centring and transform
~~~~~~~~~~~~~~~~~~~~~~

Each sample *v* is centred as x = v - 512, a signed value from -512 to 511.
The transform is the two-level integer Haar lifting transform (S-transform)
on 4x4 blocks. All shifts below are arithmetic (floor division by two).

One level on a 2x2 block with a = x(r, c), b = x(r, c+1), c' = x(r+1, c) and
d = x(r+1, c+1)::

    h0 = a  - b        l0 = b  + (h0 >>> 1)
    h1 = c' - d        l1 = d  + (h1 >>> 1)
    LH = l0 - l1       LL = l1 + (LH >>> 1)
    HH = h0 - h1       HL = h1 + (HH >>> 1)

HL is high-pass across columns and low-pass across rows, LH the reverse. A
4x4 block holds four 2x2 blocks, numbered q = 0 (top left), 1 (top right),
2 (bottom left) and 3 (bottom right). The first level gives LL1(q), LH1(q),
HL1(q) and HH1(q) for each q. The second level applies the same equations to
a = LL1(0), b = LL1(1), c' = LL1(2), d = LL1(3) and gives LL2, LH2, HL2 and
HH2.

LL coefficients stay within -512 to 511, LH and HL within -1023 to 1023 and
HH within -2046 to 2046, so every coefficient fits 12 bits signed and every
magnitude fits 11 bits, planes 0 to 10.

Coefficient order
~~~~~~~~~~~~~~~~~

The 24 blocks of a tile are taken in transform order: the four Cb blocks,
the four Cr blocks, then the sixteen Y blocks, each component's blocks in
raster order. Block *n* in this order gives coefficients 16n to 16n+15:

=====  ============================
j      coefficient 16n + j
=====  ============================
0      LL2
1      LH2
2      HL2
3      HH2
4-7    LH1(q), q = j - 4
8-11   HL1(q), q = j - 8
12-15  HH1(q), q = j - 12
=====  ============================

This stored order is also the order of the payload.

Streams
~~~~~~~

A stream is a group of coefficients of one component that is priced and cut
as one. With ``STREAMS`` = 16 the streams are:

====  =====================  ===========  =================
s     members                count N(s)   weight w(s)
====  =====================  ===========  =================
0     Y LL2                  16           16
1     Y LH2                  16           4
2     Y HL2                  16           4
3     Y HH2                  16           1
4     Y LH1                  64           1
5     Y HL1                  64           1
6     Y HH1                  64           1/4
7     Cb LL2 and Cr LL2      8            16
8     Cb LH2, HL2 and HH2    12           4
9     Cb LH1                 16           1
10    Cb HL1                 16           1
11    Cb HH1                 16           1/4
12    Cr LH2, HL2 and HH2    12           4
13    Cr LH1                 16           1
14    Cr HL1                 16           1
15    Cr HH1                 16           1/4
====  =====================  ===========  =================

The weights are the synthesis weights of the S-transform, the energy that a
unit error in a coefficient puts into the reconstructed samples. A stream
with several subbands takes the weight of its first member.

A smaller ``STREAMS`` merges the level-1 chroma streams in this order:

========  ===============================================
STREAMS   merge added at this size
========  ===============================================
15        Cr LH1 and Cr HL1 become one stream (N = 32)
14        Cb LH1 and Cb HL1 become one stream (N = 32)
13        Cr LH1, HL1 and HH1 become one stream (N = 48)
12        Cb LH1, HL1 and HH1 become one stream (N = 48)
========  ===============================================

Streams keep the order of the table above, Y first, then chroma LL2, then
the Cb groups and the Cr groups. For example, with ``STREAMS`` = 14 stream 8
is Cb LH2+HL2+HH2, 9 is Cb LH1+HL1, 10 is Cb HH1, 11 is Cr LH2+HL2+HH2, 12 is
Cr LH1+HL1 and 13 is Cr HH1.

Top plane and kept planes
~~~~~~~~~~~~~~~~~~~~~~~~~

The top plane T(s) of a stream is the highest magnitude plane in which any of
its coefficients has a one. A stream whose coefficients are all zero has no
top plane and codes nothing. Planes 0 to T(s) are coded, and the kept-plane
count k(s) starts at T(s) + 1. Cutting a stream removes its lowest kept
plane, so the kept planes are always T(s) down to T(s) - k(s) + 1.

A coded coefficient takes k(s) magnitude bits and one sign bit, so a stream
with k(s) > 0 costs N(s) x (k(s) + 1) payload bits and one with k(s) = 0
costs none.

Plane counts and slopes
~~~~~~~~~~~~~~~~~~~~~~~

The count C(s, p) is the number of coefficients of stream *s* with bit *p* of
their magnitude set. Removing plane *p* of stream *s* costs the distortion
w(s) x C(s, p) x 4^p and saves the rate R(s, p) = N(s) bits, or 2 x N(s) when
*p* = T(s), because the signs go with the last plane. The slope is
distortion over rate. It is computed in integers and stored as a 16-bit code
whose integer order is its numeric order.

The per-coefficient weight w(s) / N(s) is written as Q(s) / 2048 x 2^x(s),
with a 12-bit mantissa Q(s) from 2048 to 4095:

==================================  ======  ======  =====
stream kind                         Q(s)    x(s)    E0(s)
==================================  ======  ======  =====
Y LL2                               2048    0       10
Y LH2, Y HL2                        2048    -2      8
Y HH2                               2048    -4      6
Y LH1, Y HL1                        2048    -6      4
Y HH1                               2048    -8      2
chroma LL2                          2048    1       11
chroma LH2+HL2+HH2                  2730    -2      8
chroma LH1, chroma HL1              2048    -4      6
chroma HH1                          2048    -6      4
chroma LH1+HL1 (merged)             2048    -5      5
chroma LH1+HL1+HH1 (merged)         2730    -6      4
==================================  ======  ======  =====

E0(s) is x(s) + 10. The value 2730 is 4/3 x 2048 rounded down. For a plane
*p* with C(s, p) > 0::

    P    = C(s, p) x Q(s)                      (at most 18 bits)
    L    = position of the leading one of P    (11 to 17)
    M    = P[L-1 : L-10]                       (the ten bits below it)
    E    = L - 11 + 2p + E0(s) - (1 if p = T(s) else 0)
    code = E x 1024 + M

E lies between 1 and 37. A plane with C(s, p) = 0 has code 0, so it is
always the cheapest to remove. The code 0xFFFF means that the stream has no
plane left to remove, and is larger than any slope. Planes above T(s), and
every plane of an all-zero stream, carry 0xFFFF. Plane 11, the upper half of
each stream's last slope word, is always above T(s) and so always 0xFFFF.
After plane 10 is removed the stream's current code is 0xFFFF, so whatever
the allocator fetches for plane 12 is never used.

Allocation
~~~~~~~~~~

The payload of beats 1 to 15 holds 1,920 bits. The allocator starts from the
rate with every plane kept, which counts coefficient bits only::

    total = sum over s with k(s) > 0 of N(s) x (k(s) + 1)
    removals = 0
    while total > 1920 and removals < 112:
        s = the stream whose lowest kept plane has the smallest code,
            the lowest s among equal codes
        total = total - N(s) x (2 if k(s) = 1 else 1)
        k(s) = k(s) - 1
        removals = removals + 1
    while total > 1920:
        for every s with k(s) > 0:
            total = total - N(s) x (2 if k(s) = 1 else 1)
            k(s) = k(s) - 1

The first loop is the greedy rate-distortion cut. The second, the uniform
drop, bounds the time of a tile whose cut needs more than 112 removals.
Equal codes are common, because every plane with no ones has code 0, and the
rule that the lowest stream wins decides the result. With ``STREAMS`` of 12
or 13 the streams are large enough that 111 removals always reach the
budget, so the uniform drop is never needed at those sizes. No
stream with k(s) = 0 is ever chosen by the first loop, because its code is
0xFFFF and the total is then already within budget.

Burst format
~~~~~~~~~~~~

The burst is 16 beats of 128 bits. Byte *i* of a beat is bits 8i+7 to 8i,
and goes to burst address offset 16 x beat + i.

Beat 0 is the header. Byte *s*, for *s* below ``STREAMS``, holds the top
plane in bits 7 to 4 (15 for an all-zero stream) and the kept-plane count
k(s) in bits 3 to 0. Bytes from ``STREAMS`` to 15 are zero. The header is
16 bytes for every ``STREAMS``, so the payload budget is always 1,920 bits.

Beats 1 to 15 hold the payload. Coefficients are taken in stored order. A
coefficient of a stream with k(s) > 0 emits magnitude bits T(s) down to
T(s) - k(s) + 1, highest first, then its sign (1 for a negative
coefficient). Coefficients of streams with k(s) = 0 emit nothing. The sign bit is 1 for
every negative coefficient, even one whose kept magnitude bits are all zero,
and 0 for zero and positive ones. Payload bit
*m* is bit m mod 128 of beat 1 + m / 128 (integer division), and the bits
after the last coefficient are zero.

Decoding
~~~~~~~~

The decoder reads the header, rebuilds every coefficient from its kept bits
and sign, and inverts the transform. A coefficient with *d* = T(s) - k(s) + 1
removed planes and a nonzero kept magnitude *m* is rebuilt as
(m x 2^d) + 2^(d-1) when d > 0, and as *m* when d = 0, with its sign. The
rebuilt samples are clipped to 0 to 1023. The
reference model's decoder reports the mean squared error and the peak error
of each tile. The decoder is not part of the design.

Lane microarchitecture
----------------------

A lane finishes a tile every 256 cycles. Four lanes take one tile every 64
cycles, which is four pixels a cycle. The lane is a pipeline of five stages,
each owning its memories:

======================  ======================  ==========================  =======================
stage                   reads                   writes                      worst case per tile
======================  ======================  ==========================  =======================
intake                  lane input port         tile SRAM, 64 words         64 cycles
transform and count     tile SRAM               coefficient bank, counters  96 cycles
slope write-out         plane counters          slope bank, start slopes    48 after the transform
allocate                slope bank              kept-plane counts           252 cycles
pack and send           coefficient bank        burst buffer, output port   88 cycles, then 16 beats
======================  ======================  ==========================  =======================

Lane ports
~~~~~~~~~~

Every port of ``fbc_lane`` is on ``clk``. Its driver keeps the rules below.

===============  ====  =====  ==============================================================
port             dir   width  description
===============  ====  =====  ==============================================================
``clk``          in    1      core clock
``rst_n``        in    1      reset, active low and synchronous. It acts at the first ``clk``
                              edge at which it is low, and one such edge resets the lane
``scan_en``      in    1      scan shift enable
``scan_in``      in    2      scan chain inputs
``scan_out``     out   2      scan chain outputs, 0 in the RTL
``tile_ready``   out   1      the lane can take a tile. It falls in the cycle after a tile's
                              first beat and rises at the first edge after ``rst_n`` is released
``in_valid``     in    1      one beat, at most every second cycle
``in_first``     in    1      with beat 0. A tile starts only while ``tile_ready`` is high, at
                              least 192 cycles after the last beat of the tile before
``in_data``      in    120    ``tdata[119:0]`` of the beat
``burst_ready``  out   1      a burst is complete. It falls in the cycle after its first pull
``burst_pull``   in    1      one beat a pull, 16 pulls a burst. A burst's first pull only
                              while ``burst_ready`` is high, at least 48 cycles after the
                              previous burst's last pull
``out_valid``    out   1      two cycles after each pull
``out_data``     out   128    the pulled beat, valid with ``out_valid``
``out_last``     out   1      with beat 15
===============  ====  =====  ==============================================================

The lane itself needs only the ready levels. A ready falls only after the
beat or pull that it admitted, or in reset, and ``tile_ready`` stays low at
least until that tile's transform has ended, so a driver that keeps the spacing
above may see both readies late. While ``rst_n`` is low the lane takes no
beat and no pull, and ``tile_ready``, ``burst_ready``, ``out_valid`` and
``out_last`` are 0.

Memories
~~~~~~~~

=====================  =====================  =====================================================
memory                 macro                  organisation
=====================  =====================  =====================================================
tile SRAM              ``fakeram7_128x64``    two halves of 64 words; word w of a half holds
                                              samples 6w to 6w+5, sample 6w+j in bits 10j+9:10j
coefficient bank A, B  ``fakeram7_128x64``    words 0 to 76; coefficient 5w+j in bits 12j+11:12j,
                                              two's complement; bits 63:60 and unused slots zero
slope bank A, B        ``fakeram7_256x32``    word 8s+r holds the codes of planes 2r (bits 15:0)
                                              and 2r+1 (bits 31:16) of stream s, r = 0 to 5
=====================  =====================  =====================================================

Each SRAM has one port. Read data is registered in the macro and is valid in
the cycle after the read. Every macro stands behind a wrapper
(``fbc_sram_128x64``, ``fbc_sram_256x32``).

Intake and the tile SRAM
~~~~~~~~~~~~~~~~~~~~~~~~

Intake writes one word a cycle, beat bits 59:0 to word 2b and bits 119:60
to word 2b+1, into the half that the tile was given. Because intake uses the
single port in every cycle of a tile, intake and transform never run
together. The lane raises ``tile_ready`` only while no tile is in intake and
no transform is waiting or running. The halves alternate from tile to tile.

Transform and count
~~~~~~~~~~~~~~~~~~~

The transform reads chroma first, so that the nine chroma streams are counted
and their slopes written while luma is still being transformed. It writes
the 77 coefficient words in stored order and updates the plane counters. It
starts only when a coefficient bank and a slope bank are free and the start
slope set has been taken by the allocator, and it finishes within 96 cycles.

The tile SRAM is read in 65 words, because word 42 holds the last Y samples
and the first Cb samples and is read once for each. The words pass through a
three-word queue into a window of 56 samples, from which a 4x4 block is
taken when its four rows are present. Each block goes through four
registers (samples, first level, next block, current block), and the last
two are repacked into five-coefficient words. The first read to the last
coefficient write takes 90 cycles.

One set of counters serves Cb, then Cr, and ends holding the luma counts.
The chroma streams' counts are copied out at each component boundary into
registers sized to each stream's coefficient count.

Slope write-out
~~~~~~~~~~~~~~~

For each stream the write-out computes the six words of codes and writes
them to the slope bank, word r = 0 first. Word 0 of each stream, which holds
planes 0 and 1, is also loaded into the start slope set. The write-out also
gives the top plane of every stream and the total with every plane kept. The
luma streams need 42 writes after the transform ends, and the whole
write-out ends within 48 cycles of it. The write-out takes the Cb streams,
then chroma LL2 and the Cr streams, then luma, and ends 41 cycles after the
last coefficient write.

Allocator
~~~~~~~~~

The allocator holds for each stream the code of the next removal (current)
and the one after it (next), the kept-plane count and the top plane, and it
holds the running total. It copies the start slope set, the top planes and
the total in its first cycle, which frees the set for the next tile. One
removal takes two cycles:

1. A 16-way minimum over the current codes is registered, with its stream.
2. The winner's rate is subtracted from the total and the new total is
   compared with 1,920. The winner's current code is replaced by its next
   code, its kept count falls by one, and the slope bank is read for the
   plane after that. The read returns during the following first cycle.

The loop stops at 112 removals, and the uniform drop then takes two cycles a
step. With six cycles of start and finish a tile takes at most
224 + 22 + 6 = 252 of the 256 cycles. The RTL needs at most 248 cycles by
its structure.

Each leaf of the minimum tree carries the slope bank address of its
stream's plane after next, so the read in the second cycle is addressed
from registers. The data returns in the following first cycle and is
written into that stream's next register at the end of it, so a stream that
wins twice in a row finds its next code already in place. At the end the kept-plane counts and
top planes are copied to the packer, which works on that tile while the loop
starts the next.

Packer and burst buffer
~~~~~~~~~~~~~~~~~~~~~~~

The packer reads one coefficient word a cycle and appends the kept bits of
its five coefficients to the burst buffer, a register file of 16 beats. It
writes the header beat from its own copy of the kept counts and top planes.
A four-stage pipeline reads the word, extracts each coefficient's kept bits
and sign, puts the five fields side by side and appends them to the current
beat. A tile takes 82 cycles. Beats after the last payload beat read as zero
without being written.

When the burst is complete the lane raises ``burst_ready`` and releases the
coefficient bank. Each pulse of ``burst_pull`` returns the next beat on
``out_data`` with ``out_valid`` two cycles later. The burst buffer is free
for the next tile after the sixteenth pull.

Bank lifetime
~~~~~~~~~~~~~

A coefficient bank is held from the start of its transform to the end of its
pack, at most 96 + 48 + 252 + 88 = 484 cycles. Two banks serve one tile every
256 cycles, because 484 is below 512.

Internal interface between the lane's front and back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fbc_lane_front`` (intake, transform, counters, write-out) and
``fbc_lane_back`` (allocator, packer, burst buffer) meet at these signals,
all on ``clk``:

=====================  ====  ==================  =====================================================
signal                 dir   width               meaning
=====================  ====  ==================  =====================================================
``alloc_valid``        F>B   1                   a tile's slopes are written and the start set is loaded
``alloc_take``         B>F   1                   one cycle: the allocator copied the start set
``start_slopes``       F>B   32 x STREAMS        stream s: bits 32s+15:32s plane 0, 32s+31:32s+16 plane 1
``top_planes``         F>B   4 x STREAMS         top plane of stream s in bits 4s+3:4s, 15 if all zero
``rate_total``         F>B   13                  payload bits with every plane kept
``tile_slope_bank``    F>B   1                   slope bank of the tile offered
``tile_coef_bank``     F>B   1                   coefficient bank of the tile offered
``slope_done``         B>F   1                   one cycle: the allocator has finished with a slope bank
``slope_done_bank``    B>F   1                   which slope bank
``coef_done``          B>F   1                   one cycle: the packer has finished with a coefficient bank
``coef_done_bank``     B>F   1                   which coefficient bank
``slope_rd_en``        B>L   1                   slope bank read
``slope_rd_bank``      B>L   1
``slope_rd_addr``      B>L   8
``slope_rd_data``      L>B   32                  valid the cycle after ``slope_rd_en``
``coef_rd_en``         B>L   1                   coefficient bank read
``coef_rd_bank``       B>L   1
``coef_rd_addr``       B>L   7
``coef_rd_data``       L>B   60                  valid the cycle after ``coef_rd_en``
``slope_wr_en``        F>L   1                   slope bank write, with bank, address and data
``coef_wr_en``         F>L   1                   coefficient bank write, with bank, address and data
=====================  ====  ==================  =====================================================

The lane top routes each bank's single port to the front while the front
writes it and to the back otherwise. The front never writes a bank that the
back holds, so the two never meet on one port.

Spine
-----

Dealer
~~~~~~

The input register sits at the left edge. The dealer takes a beat every
second cycle at most and sends each tile whole to the next lane in strict
rotation, ``u_lane_0`` to ``u_lane_3`` and round again. It moves to the next
lane without a bubble when that lane's ``tile_ready`` is high, and holds
``s_axis_tready`` low otherwise. From the input register to a lane's input
register takes at most four cycles.

The dealer counts beats itself. ``tuser[0]`` is read only on a tile's first
beat and ``tlast`` is not needed, so a source that breaks the framing gets
wrong image content but never moves the dealer off its own count. A beat
whose ``tuser[0]`` is set starts a frame: the tile index returns to 0 and the
frame takes the configuration copy under which ``s_axis_tready`` rose for
that beat. A tile with index *n* is written to FRAME_BASE x 256 + 256 x n. A
tile whose index is at or above FRAME_TILES is accepted and discarded, so no
burst ever leaves the frame buffer, and the rotation does not advance for
it.

The dealer forms each tile's address when it accepts the tile's first beat
and records it, with a flag that marks the frame's last tile, in a queue per
lane as deep as the lane's tiles in flight (four).

Dealing stops at the next tile boundary when CTRL.ENABLE is 0 in the copy,
and after the APB reset reaches the ``clk`` domain. A stopped dealer holds
``s_axis_tready`` low and discards nothing. A stop ends no frame. When
dealing resumes, tiles continue the frame's index with its own copy until a
beat with ``tuser[0]`` set. A tile beyond FRAME_TILES still waits for the next
lane's ``tile_ready``, because the discard is decided from its first beat.

The dealer decides from ENABLE in the copy whether to raise
``s_axis_tready`` for a tile's first beat, and registers the copy's
FRAME_BASE, FRAME_TILES, AXI_ID, AWCACHE and AWPROT in the same cycle. A
frame that starts on that beat takes these registered settings, because a
commit can replace the copy before the beat reaches the input register.

``tile_ready`` and ``burst_ready`` reach the dealer and the write master two
registers late. This is safe without masking, because the strict rotation
keeps the spacing that the lane's ports ask for (section Lane ports). The
dealer comes back to a lane only after three other whole tiles, and the
master only after three other bursts of 16 pulls.

Write master
~~~~~~~~~~~~

The write master sits at the notch's inside corner. It grants lanes in the
dealer's strict rotation, one whole burst at a time, so bursts leave in tile
order. This keeps two bursts to one address in order when a frame restarts
with the same base. The beats come from the granted lane through a pipelined
return path up the spine and round the corner into a skid buffer at the port,
which absorbs ``m_axi_wready`` falling mid-burst. The master pulls beats from
the lane only while the skid buffer has room for every beat in flight. AW is
issued when a lane is granted, before the lane's first beat is pulled, and
the next lane is granted only after the AW handshake, so W follows AW order
without waiting for that handshake. Up to eight bursts may be outstanding,
of any IDs. The master keeps the ID and last-tile flag of each outstanding
burst, oldest first, and a B response completes the oldest entry with its
``m_axi_bid``, because AXI4 keeps responses in order only within one ID.
Every burst of a frame carries the frame's ID, so the response that takes
the frame's last-tile flag comes after the frame's other bursts have
completed, and FRAMES_DONE counts the frame then, whatever order the
responses of other IDs take. A response whose ID matches no outstanding
burst, which AXI4 does not allow, completes the oldest. A B response with ``bresp[1]`` set counts a
bus error, and the burst is not repeated.

Configuration and status crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CTRL, FRAME_BASE and FRAME_TILES are staged in the APB domain and cross
together, only on a write of 1 to COMMIT.GO, by a request and acknowledge
handshake. The APB side holds the transferred set in its own register during
the transfer, so software may write the staged registers at any time. The
``clk`` side takes the set in one cycle and acknowledges. A frame takes the
copy under which the dealer admitted its first beat, so a commit never
splits a frame's settings.

Tile, frame and error counts are kept on ``clk`` and cross to ``pclk`` in
Gray code, so back-to-back events are never lost. The idle level and the
reset levels cross through two-flop synchronizers.

STATUS.IDLE is 0 from a write to COMMIT until the ``clk`` side has
acknowledged it and two further ``pclk`` cycles have passed, so a read after
a stop shows idle only when no tile was accepted before the stop took
effect. Idle means that the dealer is between tiles, no lane holds a tile and
no burst is outstanding.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-flop synchronizer in
its own domain; every other flop has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. Each lane gets a registered synchronous
reset from its own lane port, one flop for each lane, kept apart in
synthesis although the four are equal.

``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``
are gated with the output of the ``rst_n`` synchronizer, so they are 0 from
the assertion of ``rst_n``, with no clock edge, until the ``clk`` domain
leaves reset two ``clk`` edges after its release. Once out of reset, the
``clk`` side requests a full copy of the committed configuration and holds
``s_axis_tready`` low until it has arrived. It then accepts and discards
beats until one with ``tuser[0]`` set, which starts the first tile, because
the source is not reset with the block and may be in the middle of a tile.

While ``presetn`` is asserted, ``apb_pready`` is 0, the registers hold their
reset values and ``apb_irq`` is 0. The ``clk`` side sees the APB reset as a
synchronized level, keeps its configuration copy and stops dealing at the
next tile boundary. After ``presetn`` is released it requests a full copy,
which carries ENABLE = 0 until software commits again. Tiles already in the
lanes finish and are written.

While either reset is asserted, the receiving side of every crossing follows
its sender and reports no event. The memory controller is not reset with the
block, so ``rst_n`` may be asserted only together with the controller's reset
or while STATUS shows the block idle with dealing stopped.

Clocks and modes
----------------

=========  ==========  ======================  ============================================
clock      port        period                  domain
=========  ==========  ======================  ============================================
``clk``    ``clk``     1.111 ns (900 MHz)      lanes, spine, AXI4-Stream, AXI4
``pclk``   ``pclk``    5.0 ns (200 MHz)        APB, interrupt, sensor
=========  ==========  ======================  ============================================

The two clocks are asynchronous. Timing is signed off at SS, 0.63 V, 100 C
for setup and at FF for hold, with 5% on-chip variation on cells and nets,
early and late. Clock uncertainty is 30 ps for setup and 10 ps for hold on
``clk``, and 150 ps and 10 ps on ``pclk``.

================  ================================================================================
mode              conditions
================  ================================================================================
``func``          ``scan_en`` = 0, ``scan_mode`` = 0, both clocks at their own periods
``scan_shift``    ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 10 ns (100 MHz), reset
                  synchronizers bypassed
================  ================================================================================

Every path between ``clk`` and ``pclk`` goes through a synchronizer, a Gray
code or the held word of a handshake, and is bounded by a maximum delay of
one ``clk`` period so that the held word is stable before its qualifier
arrives.

Test
----

Scan replaces every functional flop except the reset synchronizers. There
are ten chains: two in each lane (``scan_in[2k+1:2k]`` of ``u_lane_k``), one
for the rest of ``clk`` (bit 8) and one for ``pclk`` (bit 9), so no chain
changes clock and none needs a lockup latch. Chains are stitched by location
after global placement. Once the clock tree exists, each chain keeps its
flops and its ends but is walked leaf by leaf, so that only the steps from
one leaf to the next see clock skew and need hold buffers. No chain ends on
a synchronizer's first stage. ``scan_en`` is buffered as a tree of its own
after the clock tree, at most 16 sinks to a leaf buffer and 8 buffers to a
node, each sized for its routed load. Clock gates are ASAP7 ICG cells behind ``fbc_clock_gate``, with
their test enable tied to ``scan_en``. In the RTL ``scan_out`` is 0, and the
chains exist only in the netlist.

Floorplan
---------

The block is an L. The die is a rectangle whose upper-right third in width
and height, the notch, belongs to the memory controller's write-queue
partition: it has no rows and is blocked for placement and for routing on
every layer. The lanes stand in the lower two thirds as two mirrored pairs,
``u_lane_0`` (R0) below ``u_lane_1`` (MX) on the left and ``u_lane_2`` (MY)
below ``u_lane_3`` (R180) on the right, so that every lane's pins face the
vertical spine between the pairs. The lanes of a pair are separated by a
plain channel of 5.4 um, below the 10 um limit.

The die follows from the lane's abstract. With the lane at 142.56 x 88.02
um, a spine of 48 um and a core margin of 1.08 um:

=========================================================  ==================
item                                                       size
=========================================================  ==================
width: two lanes, the spine and the margins                335.29 um
height: 1.5 x (two lanes, the channel and the margins)     275.40 um
notch (upper right)                                        111.76 x 91.80 um
=========================================================  ==================

The sensor ``u_sensor`` (24 x 18 um) sits in the middle of the spine, level
with the channel, between the four lanes' inner corners, where the lanes
have no pins. Its 6 um halo is a placement blockage, with routing blockages
on M1 to M5 over the sensor and its halo and a hole in the core grid there.
The spine logic fills the spine and the upper-left leg. The write master
sits at the notch's inside corner.

================================  ================================================
edge                              pins
================================  ================================================
left edge of the upper-left leg   ``s_axis_*``
notch's left edge                 ``m_axi_awid`` to ``m_axi_awburst``, ``m_axi_w*``
notch's bottom edge, at the       ``m_axi_awready``, ``m_axi_awvalid``,
inside corner                     ``m_axi_b*``
bottom edge, under the spine      ``clk``, ``pclk``, ``rst_n``, ``presetn``,
                                  ``apb_*``, ``scan_*``
================================  ================================================

Lanes route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

AXI pins
~~~~~~~~

Every port's buffer, or its first cell, must stand within 15 um of routed
wire of its pin, so a pin may stand only where a row is close. The notch's
two edges differ here. Its west edge (x = 223.52 um, from y = 183.60 to
275.40 um, 91.80 um long) borders the upper-left leg, whose rows run up to
x = 223.51 um along its whole length. Its south edge (y = 183.60 um, 111.76
um long) runs over ``u_lane_3`` from x = 223.52 um to the lane's east side.
Between the lane's top at 182.52 um and the edge lies a strip of 1.08 um,
which holds no row because rows keep 2.7 um from a lane. The nearest rows
to that edge are those of the leg, starting at the corner point (223.51,
185.22) um. Release 1.1 placed 74 AW and B pins along this edge over 35 um,
and 49 of them had no row within 15 um.

The 221 AXI pins are therefore split as follows:

=========================  =====  =====  ========  =====================================
group                      pins   layer  pitch     span from the inside corner
=========================  =====  =====  ========  =====================================
south edge, handshake      10     M5     0.48 um   x = 224.0 to 228.3 um, 0.5 to 4.8 um
and response                                       east of the corner
west edge, AW              64     M4     0.384 um  y = 184.0 to 208.2 um
west edge, W               147    M4     0.384 um  y = 208.6 to 264.6 um
=========================  =====  =====  ========  =====================================

The south edge holds ``m_axi_awready``, ``m_axi_bvalid``, ``m_axi_bready``,
``m_axi_awvalid``, ``m_axi_bresp`` and ``m_axi_bid``, and the west edge the
AW bus from ``m_axi_awid`` to ``m_axi_awburst``, then every W port.

The west edge holds 211 pins in 81.0 um of its 91.8 um, every eighth M4
track. Every pin of the block is centred on a track of its layer. M6 is left free there because it carries the core grid's straps every
10.8 um. A pin on the south edge reaches the corner's rows through the strip,
on M4 and M2, so its wire to the nearest row is its distance from the
corner plus about 2 um, 2.4 to 6.7 um in all. A west-edge pin has a row
within 1.3 um.

The AXI budget is 610 ps outside the block, counted from the mean clock
arrival at the registers, so a path between a register and a pin has 1,111
- 610 - 30 = 471 ps at SS, with 30 ps of setup uncertainty. The port
registers may be clocked up to 55 ps (5% of the period) from the mean,
which leaves 416 ps. The W and AW data registers are placed beside their
pins, so the longest outputs are the handshake outputs at the corner,
``m_axi_bready`` and ``m_axi_awvalid``. With placement's wire estimate at SS
(run 031) ``m_axi_bready`` takes 65 ps of clock to output, 80 ps and 73 ps
for an inverter and an AND gate, and 44 ps for the port buffer into 4.7 fF,
273 ps in all, against 416 ps. The top W pin's register stands beside it and
reaches it in 128 ps.

An input such as ``m_axi_awready`` has the 471 ps less the capture
register's setup (19 ps for SDFHx1), 452 ps. Its path runs through 3 ps of
pin wire, the port buffer (36 ps) and six gates of the write master's
handshake logic (307 ps), 346 ps in all. That leaves 106 ps for an early
clock at the capture register and for any hold buffer. After the clock tree
of run 031 the register's clock was 85 ps early, and a 27 ps hold buffer in
front of the port buffer took the rest, so hold buffers now stand behind the
port cell, never in front of it (Port cells). Timing repair after the clock
tree and after global routing restores what the tree's skew costs.

Port cells
~~~~~~~~~~

Placement buffers every port that a cell reads or drives (clocks and unread
inputs aside). Right after global placement each port's own cell (its input
buffer, its output buffer, or the tie cell of a constant output) is made a
BUFx4 (tie cells stay), moved to the free site nearest its pin, and held
there with the placement status FIRM, which detailed placement and the
resizer's buffer removal honour, so the cell stays through timing repair,
the clock tree, hold repair and routing. The net between the pin and its
cell is dont_touch, so that hold repair puts its buffers behind an input's
cell rather than in front of it. The cell itself is not dont_touch, because
that keeps repair from buffering the net behind an output's buffer. The
stage fails when a cell lands more than 10 um from its pin. The only cell
resized later is the ``scan_en`` input buffer, which the ``scan_en`` tree
sizes for its load; it is legalized once more and held again.

Spare cells
~~~~~~~~~~~

The top carries spare cells for a metal-only ECO, placed beside the logic
that such a change is most likely to touch: the dealer, the lane ports, the
address queues with the beat merges, the write master with its skid buffer,
and the APB registers. They are added right after global placement, once the
scan chains are stitched, so that detailed placement legalizes them and the
clock tree, timing repair and hold repair treat them as part of the design.

Spares come in sets. A set is one row segment of 4.0 um (1.08 um2) holding
ten spares and the tie cell that holds their inputs low:

==========  =======================  ========  ======
type        cell                     in a set  in all
==========  =======================  ========  ======
buffer      ``BUFx2_ASAP7_75t_R``    2         32
inverter    ``INVx1_ASAP7_75t_R``    2         32
nand        ``NAND2x1_ASAP7_75t_R``  2         32
nor         ``NOR2x1_ASAP7_75t_R``   2         32
ao21        ``AO21x1_ASAP7_75t_R``   1         16
flop        ``SDFHx1_ASAP7_75t_L``   1         16
tie         ``TIELOx1_ASAP7_75t_L``  1         16
==========  =======================  ========  ======

These are the kinds that the flow already uses: the gates as synthesis maps
them and the scan flop of the scan replacement. No spare is SLVT.

Count
^^^^^

A region gets about 1.5% of its logic cells as spares, in whole sets of ten:
a region of N logic cells gets 0.015 N / 10 sets, rounded, and at least one.
N was counted on release 1.0's top after global placement (run 022). The netlist keeps
the hierarchy only in the names of the registers and a few other cells (for
example ``u_write_master.tile_done$_SDFF_PN0_``), so every other standard
cell is counted with the region of the named cells nearest to it through the
nets, leaving out nets of more than 40 pins (clocks, resets, ``scan_en``).
Of the top's 12,110 standard cells other than taps and ties, 11,100 fall in
the five regions, 952 in the synchronizers, the sensor control and the reset
logic, and 58 reach no named cell.

============  ====================================  ======  ====  ======  =====
region        instances                             logic   sets  spares  share
                                                    cells
============  ====================================  ======  ====  ======  =====
dealer        ``u_dealer``, ``u_deal_stage``        1,750   3     30      1.71%
lane_ports    ``u_lane_port_0`` to ``_3``           1,455   2     20      1.37%
queues        ``u_queue_0`` to ``_3``,              3,618   5     50      1.38%
              ``u_left_merge``, ``u_right_merge``,
              ``u_spine_merge``
write_master  ``u_write_master``,                    3,325   5     50      1.50%
              ``u_skid_buffer``
apb           ``u_apb_regs``, ``u_config_sync``     952     1     10      1.05%
total                                               11,100  16    160     1.44%
============  ====================================  ======  ====  ======  =====

The 160 spares are 1.32% of the top's standard cells. With their 16 tie
cells they take 17.3 um2, against 2,333 um2 of standard cells in the top.

Placement
^^^^^^^^^

The named cells of a region are split by k-means into as many parts as the
region has sets, and each set goes to the free row spot nearest the centre
of its part. A spot is free when the whole set clears the lanes, the sensor
and its halo, the notch, the channels between the lanes and the sets placed
before it. Detailed placement then legalizes the spares with the rest. The
integration notes list where each set stands in the routed top.

Connections
^^^^^^^^^^^

Every input of a spare is held low by its set's tie cell, the flop's D, SI
and SE included, and every output is left open. The flop's clock pin is
connected to the net of its region's clock port before the tree is built,
``clk`` for every region but the APB registers, whose flop takes ``pclk``
because the register file runs on it. The tree builder then takes the spare
flops as sinks and hangs them on leaf buffers, and timing and hold repair
see clocked registers. A spare flop with a tied clock would need a new clock
branch in metal at ECO time, with a skew and a hold margin that no tree has
balanced. The cost is 16 more sinks among about 4,200 flops. The spare flops
are in no scan chain, since they are added after the chains are stitched and
SE stays low.

The combinational spares, the tie cells and the tie nets are dont_touch, so
that repair can neither remove nor resize a spare nor buffer its tie. The
spare flops are not, because the tree builder must move their clock pins
onto leaf buffers, which it refuses for a dont_touch instance (ODB-0370).
Global connection skips dont_touch instances, so the supplies of the spares
are connected before dont_touch is set.

Names
^^^^^

A spare is named ``spare_<region>_<type>_<n>``, with the region and type
names of the tables above and *n* counting the spares of one type in a
region from 0. The tie cell of set *s* is ``spare_<region>_tie_<s>``, and
its net is ``spare_<region>_low_<s>``, since a net named as its cell would
break the Verilog netlist. An ECO finds the spares by query (for example
``get_cells spare_queues_nand_*``). Because odb refuses to rewire a
dont_touch cell or net, an ECO clears dont_touch on the spares it takes and
on their tie net before it connects them. The integration notes' spare table,
generated from the routed top, lists every spare with its cell and location.

The floorplan check counts the spares of each region and fails when a region
holds fewer than planned, when an input other than a flop's clock is not
driven by a tie cell, when a spare flop's clock does not reach its region's
clock port, when a combinational spare or a tie cell lacks dont_touch, or
when a spare flop has it.

Lane port budgets
~~~~~~~~~~~~~~~~~

The spine drives every lane input from a register placed beside the lane,
and takes every lane output into a register beside the lane. Each port path
is therefore shared between the two levels at the lane's edge. The lane's
constraints leave the spine 390 ps of the 1,111 ps period on both sides,
counted from the mean clock arrival at the lane's registers. The lane keeps
the rest less the 30 ps of setup uncertainty, which is 691 ps or 62% of the
period.

The spine's share of an input path at SS is made up as follows:

=====================================================================  ======
item                                                                   delay
=====================================================================  ======
clock to output of the spine register (DFFHQNx2, LVT)                  56 ps
one BUFx4 stage driving about 50 um of wire to the lane pin            60 ps
5% late derate on both                                                 6 ps
skew between the spine's port register and the lane's mean arrival     55 ps
total                                                                  177 ps
=====================================================================  ======

An output path costs the spine about the same, with the setup time of its
capture register (30 ps for SDFHx2) in place of the clock to output. The
skew allowance is the 5% of the period that sign-off permits at port
registers. The remaining 210 ps of the 390 ps cover longer spine wiring and
its repeaters.

The minimum delay is 0 on every port. The lane holds its input registers
against data that changes at its own mean clock arrival, and the spine
repairs hold at its capture registers.

In scan shift the spine keeps the same 35% of the 10 ns period, 3.5 ns.

===========  ======  ==============  ===============
mode         period  input delay     output delay
===========  ======  ==============  ===============
func         1.111   0 to 0.39 ns    0 to 0.39 ns
scan_shift   10.0    0 to 3.5 ns     0 to 3.5 ns
===========  ======  ==============  ===============

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF.

Planned size
~~~~~~~~~~~~

The lane's planned size is 29,854 cells, the count after synthesis at
``STREAMS`` = 12 (run 005). This is 24% over the requirements' estimate of
24,000. Much of the difference is flops. The lane holds about 6,430 after
synthesis, and the burst buffer alone, a register file of 16 beats of 128
bits with its control, takes about 2,200 of them. The scan
replacement turns 6,428 of these flops into scan flops after synthesis,
which adds area and hold buffers but no cells to this count. The size check
of sign-off allows twice the planned size, because synthesis settings alone
move the count by half. The top's planned size stays at 12,500 cells.

Lane outline
~~~~~~~~~~~~

The lane outline is sized from synthesis for 54% utilization, counting
standard cells after the scan replacement, the tap and end cells, and the
SRAMs. With the RTL as of the current synthesis this gives:

=========================================  ===========
item                                       area
=========================================  ===========
standard cells, 6,428 scan flops included  4,672 um2
tap and end cells (1,557)                  45 um2
three fakeram7_128x64 (16.72 x 21.6 um)    1,084 um2
two fakeram7_256x32 (8.36 x 42 um)         702 um2
total                                      6,503 um2
core at 54%                                12,043 um2
=========================================  ===========

The core height is fixed at 85.86 um (318 rows), so that two lanes with
their margins and a 10 um channel stack in 186 um. The core width follows
from the area and is rounded up to whole sites, 140.40 um (12,055 um2). A
margin of 1.08 um (four rows) on every side carries the pins, which gives a
die of 142.56 x 88.02 um. The placed lane is at 53.6%. The outline is
recomputed whenever synthesis moves the utilization of the placed lane out
of 50% to 58%.

The tile SRAM and the two coefficient banks stand in a column on the west
edge, mirrored (MY) so that their pins face east. The tile SRAM is in the
south-west corner next to the intake. The two slope banks stand unmirrored
(R0) at the north-east corner, flush with the north edge, with their pins
facing west to the allocator. Bank 1 is flush with the east edge, and bank 0
stands 10.8 um west of it to leave a channel for bank 1's pins. The rows
stop 2 um to each side of a macro and 1 um above and below it.

All lane pins are on M4 on the east edge, which faces the spine, on every
third track (0.144 um):

=========================================================  ================
group                                                      span from south
=========================================================  ================
``tile_ready``, ``in_valid``, ``in_first``, ``in_data``    1.9 to 19.5 um
``rst_n``, ``scan_en``, ``scan_in``                        20.2 to 20.7 um
``clk``                                                    21.4 um
``scan_out``                                               22.1 to 22.2 um
``burst_pull``, ``burst_ready``, ``out_valid``,            23.0 to 41.8 um
``out_last``, ``out_data``
=========================================================  ================

The north half of the east edge stays free, beside the slope banks and
towards the sensor's keep-out at the top level.

Lane power grid
~~~~~~~~~~~~~~~

The lane's grid has M1 and M2 followpin rails, M5 straps 0.12 um wide and
M6 straps 0.288 um wide, both at a 5.4 um pitch for each net. The M6 straps
are the lane's supply pins, and the top joins them from M7. Over the SRAMs,
M5 straps at a 2.7 um pitch take up the macros' M4 supply bars. The lane's
share of the static drop is 1%, 7 mV at the typical 0.7 V.

After placement, with an activity of 0.2 on every net and the M6 pins as
the sources, the analysis gives a worst drop of 0.92% on VDD and 0.87% on
VSS, and 0.05% on average (an estimate: ideal clocks, typical SRAM views,
27.8 mW). The worst spot is under the sixteen clock gates of the burst
buffer, which each drive 128 flops before the clock tree exists. With
10.8 um between the straps of one net the same spot reached 2.2%.

Top power grid
~~~~~~~~~~~~~~

The top grid has M1 and M2 rails under the spine's cells, M5 and M6 straps
at 10.8 um, M7 straps 0.544 um wide at about 21.2 um, M8 straps 1.6 um wide
at 10.8 um and M9 straps 1.6 um wide at 7.2 um for each net. The M7 pitch
follows the placed lanes, so that a ``VDD`` and ``VSS`` pair runs over the
centre line of both lane columns, because the lanes are joined from the M7
straps onto their M6 supply pins and sign-off feeds a hardened block at the
middle of each pin. No core strap runs over the sensor or its halo. The
sensor has its own grid on M7 to M9 for ``VDD_SENSOR`` and ``VSS``, with its
own pin on M9, and its ground joins the core grid at a single point, by the
shortest tie that keeps 0.4 um from every other M8 shape. ``VDD_SENSOR`` is
never joined to ``VDD``.

The static drop of 3% on each rail is shared as 1% inside a lane and 2% at
the top, because the two add. At 0.7 V the top's share is 14 mV for a load
of about 117 mA. The supplies are fed at source points under each bump's
pad. The SoC's bumps stand on one lattice of 43.2 um pitch, ``VDD`` and
``VSS`` in a checkerboard, starting a quarter pitch inside the core's lower
left corner. The M8 and M9 pitches divide 43.2 um, and the ``VSS`` straps
run 2 um west and south of the ``VDD`` straps, so no lattice can centre both
nets on their own crossings. The lattice is the one on which every ``VSS``
site is centred on a ``VSS`` crossing, and every ``VDD`` pad covers the
``VDD`` crossing 2 um north-east of its centre. ``VSS`` keeps the centred
pads because it has the smaller margin, 1.81% of the top's 2% against 1.41%
for ``VDD`` in run 027. A site carries a bump only where its 16 um pad lies
inside the die, clear of the notch and of the sensor's keep-out, and covers
a via array of its own net (20 ``VDD`` and 21 ``VSS`` bumps). Each pad feeds
the M9 straps of its net under it at points 2 um apart, counted from the
pad's edge, so that a point falls on each crossing under the pad. The
sensor has one bump over the middle of its own grid, off the lattice,
because no lattice site lies over that grid.

Release 1.0 was signed off with each bump centred on the nearest crossing
of its own net (23 ``VDD`` and 21 ``VSS`` bumps). That put every ``VDD``
bump 2 um north-east of the lattice and moved ten bumps by a strap pitch or
more at the west and top edges and beside the sensor. Release 1.1 puts
every bump on the lattice. The ``VDD`` bumps move 2 um west and south, the
displaced bumps return to their sites, and the three ``VDD`` bumps of the
top row are dropped, because their sites lie too close to the die's top
edge for a pad. The top's ``VDD`` drop rises from 1.41% to 1.49% and the
``VSS`` drop stays at 1.81% (run 027).

Clock tree
~~~~~~~~~~

The top tree enters at the bottom edge and runs up the spine. It balances
the lanes' internal insertion delay, as their timing views give it, against
the spine registers that talk to them. The tree builder balances each lane
by its view's insertion delay but estimates the wire to the lane's pin with
its own model, so after the tree each lane's clock pin gets clock buffers
in front of it until the pin's arrival plus the mean of the view's minimum
and maximum clock tree path reaches the mean arrival of the spine registers
on the lane's ports, at the slow corner. Those arrivals come from estimated
wires, which run about 14% slow against the routed top, while the view's
tree path is already the routed lane's. The view's tree path is therefore
divided by the ratio of routed to estimated arrival (0.86, measured at the
spine registers on the lane ports of a routed top), so that the lanes meet
the spine registers after routing rather than on the estimate, where they
came out 36 to 59 ps late. The lanes' clock pins and the
clock gates are macro sinks to the tree builder, and are grouped within
40 um, so that no gate hangs far from its leaf buffer. SRAM clock pins hang
on the register tree rather than on a separate macro tree, so that an SRAM is not clocked
ahead of the registers that feed it. The port budgets count from the mean
clock arrival at the registers, so the constraints are read again after the
tree is built and before timing repair.

The lanes' timing views carry no on-chip variation inside the lane, and
hold at a lane input reads about 12 ps worse in flat timing than at the top
with the view. The top's flow therefore checks hold at the lanes' clock
pins with 30 ps of uncertainty in place of 10. It also times the input
ports 20 ps early for hold, because with both corners loaded it counts the
input budgets from one reference register, while sign-off takes the
register nearest the mean at each corner. Sign-off's constraints carry
neither allowance.

Hold that sign-off still finds after routing is repaired by an ECO on the
routed top. It reads the routed parasitics and both modes' constraints at
every corner. A database that meets hold in every mode and corner passes
through unchanged. Otherwise the ECO adds delay buffers for a margin of
10 ps, places only them, and reroutes their nets and those of their
neighbours, clock nets excepted.
