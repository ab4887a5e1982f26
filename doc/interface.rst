Richford-FBC interface
======================

This is what is seen at the ports and registers of ``fbc_encoder``. It is
complete enough to verify the block from. The compression function, and so
the content of every burst, is given in the specification.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====  ==========================================================
port            dir   width  description
==============  ====  =====  ==========================================================
``clk``         in    1      core clock, 900 MHz
``rst_n``       in    1      core reset, active low, asserted asynchronously
``pclk``        in    1      APB clock, 200 MHz, asynchronous to ``clk``
``presetn``     in    1      APB reset, active low, asserted asynchronously
``scan_en``     in    1      scan shift enable, 0 in functional mode
``scan_mode``   in    1      scan mode: bypasses the reset synchronizers, 0 in functional mode
``scan_in``     in    10     scan chain inputs
``scan_out``    out   10     scan chain outputs, 0 in the RTL
==============  ====  =====  ==========================================================

Pixel input, AXI4-Stream slave on ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  =================================================
port                   dir   width  description
=====================  ====  =====  =================================================
``s_axis_tvalid``      in    1
``s_axis_tready``      out   1      high at most every second cycle
``s_axis_tdata``       in    128    12 samples in bits 119:0; bits 127:120 not read
``s_axis_tlast``       in    1      beat 31 of a tile; not read
``s_axis_tuser``       in    1      start of frame, read on a tile's first beat
=====================  ====  =====  =================================================

A beat is accepted in a cycle where ``s_axis_tvalid`` and ``s_axis_tready``
are both high. ``s_axis_tready`` is never high in two cycles in a row, so the
block takes at most one beat every two cycles, which is one tile every 64
cycles.

Burst output, AXI4 write master on ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  =================================================
port                   dir   width  description
=====================  ====  =====  =================================================
``m_axi_awvalid``      out   1
``m_axi_awready``      in    1
``m_axi_awid``         out   4      CTRL.AXI_ID of the copy that the tile's frame took
``m_axi_awaddr``       out   40     FRAME_BASE x 256 + 256 x tile index, modulo 2^40
``m_axi_awlen``        out   8      15 (16 beats)
``m_axi_awsize``       out   3      4 (16 bytes)
``m_axi_awburst``      out   2      1 (INCR)
``m_axi_awcache``      out   4      CTRL.AWCACHE of the copy that the tile's frame took
``m_axi_awprot``       out   3      CTRL.AWPROT of the copy that the tile's frame took
``m_axi_wvalid``       out   1
``m_axi_wready``       in    1
``m_axi_wdata``        out   128    burst beats as the specification gives them
``m_axi_wstrb``        out   16     all ones
``m_axi_wlast``        out   1      beat 15
``m_axi_bvalid``       in    1
``m_axi_bready``       out   1      high whenever a burst is outstanding and the ``clk`` domain is out of reset
``m_axi_bid``          in    4      the response completes the oldest outstanding burst with this ID
``m_axi_bresp``        in    2      bit 1 set counts a bus error
=====================  ====  =====  =================================================

Bursts leave in the order in which their tiles were accepted, since the
write master grants the lanes in the dealer's rotation. ``m_axi_awvalid``
rises for a burst before its first W beat is offered. The W beats follow
AW order and do not wait for the AW handshake, so some or all of a
burst's beats can be taken while its ``m_axi_awvalid`` waits for
``m_axi_awready``. The next burst's AW is offered only after that
handshake. At most eight bursts are outstanding (AW sent, B not yet
received), and the ninth AW waits. Bursts of different IDs may be
outstanding together. Every burst is 256
bytes aligned to 256 bytes, so no burst crosses a 4 KB page.

Configuration, APB slave on ``pclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  =====  =================================================
port                   dir   width  description
=====================  ====  =====  =================================================
``apb_psel``           in    1
``apb_penable``        in    1
``apb_pwrite``         in    1
``apb_paddr``          in    12     byte address; bits 1:0 are not read
``apb_pwdata``         in    32
``apb_prdata``         out   32     read data in the access phase of a read, 0 otherwise
``apb_pready``         out   1      0 while the APB domain is in reset, 1 otherwise; no wait states
``apb_pslverr``        out   1      access phase of an unmapped address or a write to a read-only register
``apb_irq``            out   1      level, high while IRQ_STATUS and IRQ_ENABLE share a set bit
=====================  ====  =====  =================================================

A write to an unmapped address or to a read-only register changes nothing. A
read of an unmapped address returns 0. Both give ``apb_pslverr``. COMMIT reads
0 without an error.

TILES_DONE, FRAMES_DONE and BUS_ERRORS are kept in the ``clk`` domain, so a
core reset clears them and an APB reset does not. The clearing raises no
interrupt.

``apb_pready`` is 0 while ``presetn`` is asserted and until its release has
passed the APB reset synchronizer, so the first access after the release can
wait up to four ``pclk`` cycles. After a core reset STATUS reads 0x9 (IDLE and
WAIT_FRAME) while the block waits for a beat with ``tuser[0]`` set. With
CTRL.ENABLE = 0 in the copy, ``s_axis_tready`` stays low and no beat is
discarded.

Registers
---------

All registers are 32 bits. Fields not listed read 0 and ignore writes.

=======  ===============  ======  =================================================
offset   name             access  description
=======  ===============  ======  =================================================
0x000    ID               RO      0x46424301
0x004    CTRL             RW      staged control, see below
0x008    FRAME_BASE       RW      frame buffer address bits 39:8, reset 0
0x00C    FRAME_TILES      RW      bits 15:0, tiles in a frame, reset 0
0x010    COMMIT           WO      bit 0 GO: write 1 to transfer CTRL, FRAME_BASE and FRAME_TILES
0x014    STATUS           RO      see below
0x018    TILES_DONE       RO      bits 15:0, bursts completed with any response, wraps
0x01C    FRAMES_DONE      RO      bits 15:0, frames whose tile FRAME_TILES - 1 has completed
                                  its burst, wraps. A frame that the next ``tuser[0]`` cuts
                                  short is never counted
0x020    BUS_ERRORS       RO      bits 15:0, B responses with ``bresp[1]`` set, wraps
0x024    IRQ_STATUS       RW1C    bit 0 FRAME, bit 1 BUS_ERROR, bit 2 SENSOR_DONE, bit 3 SENSOR_ALARM
0x028    IRQ_ENABLE       RW      the same bits, reset 0
0x030    SENSOR_CTRL      RW      bit 0 ENABLE, bit 1 CHANNEL (0 temperature, 1 voltage), reset 0; bit 4 START, write 1, reads 0
0x034    SENSOR_DATA      RO      bits 9:0 the last completed conversion, bit 16 its CHANNEL, bit 31 VALID, reset 0
0x038    SENSOR_LIMIT     RW      bits 9:0, temperature alarm threshold, reset 0x3FF
=======  ===============  ======  =================================================

CTRL fields:

=======  ============  =======  ===========================================
bits     field         reset    description
=======  ============  =======  ===========================================
0        ENABLE        0        deal tiles
7:4      AWCACHE       0x3      ``m_axi_awcache``
10:8     AWPROT        0        ``m_axi_awprot``
15:12    AXI_ID        0        ``m_axi_awid``
=======  ============  =======  ===========================================

STATUS fields:

=======  ===============  ===========================================================
bit      field            description
=======  ===============  ===========================================================
0        IDLE             dealer between tiles, no tile in a lane, no burst outstanding,
                          and no commit pending
1        COMMIT_PENDING   a commit or a requested copy has not been acknowledged
2        CORE_RESET       the ``clk`` domain is in reset, or has left it and not yet
                          received its configuration copy
3        WAIT_FRAME       after a core reset, waiting for a beat with ``tuser[0]`` set
=======  ===============  ===========================================================

While ``rst_n`` is asserted, and after its release until the ``clk`` domain
has received its configuration copy, STATUS reads 0xC, or 0xE while a commit
or the requested copy is pending. STATUS reaches the APB side through two-flop
synchronizers, so it follows the ``clk`` domain by two ``pclk`` edges.

Where requests meet
-------------------

====================================================  ==============================================================
case                                                  outcome
====================================================  ==============================================================
IRQ_STATUS bit set by an event in the same cycle      the bit stays set
as a write of 1 clears it
two events of one kind in one ``pclk`` cycle          the count rises by two; the IRQ_STATUS bit is set once
COMMIT written while a transfer is in flight          a second transfer follows with the registers as they stand
                                                      when the first is acknowledged
COMMIT written in the cycle after a staged write      the transfer carries the new value
frame start while a transfer is in flight             the frame takes the whole copy, old or new, that stands
                                                      in the cycle before ``s_axis_tready`` rises for its first
                                                      beat, and the beat is taken only if that copy has ENABLE set
SENSOR_CTRL.START while a conversion runs             the conversion restarts
several lanes with finished bursts                    bursts leave in tile order
B responses                                           each answers the oldest outstanding burst with its
                                                      ``m_axi_bid``, since AXI4 keeps responses in issue order
                                                      only within one ID; a frame is counted at its own last
                                                      burst's response, whatever order other IDs answer in
====================================================  ==============================================================

Interrupts
----------

A bit of IRQ_STATUS is set when its event happens and is cleared by writing
1 to it. FRAME is set when FRAMES_DONE changes, BUS_ERROR when BUS_ERRORS
changes, SENSOR_DONE when a conversion ends, and SENSOR_ALARM when a
temperature conversion ends with a value above SENSOR_LIMIT. ``apb_irq`` is
high while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

Sensor
------

A write of 1 to SENSOR_CTRL.START, with ENABLE set, starts a conversion on
the selected channel. A conversion runs from its START write until VALID is
set. START written together with ENABLE = 0 does nothing, and clearing ENABLE
aborts a running conversion. The sensor converts in 8 ``pclk`` cycles, and
its inputs and outputs are registered in the spine, so SENSOR_DATA takes the
value with VALID set on the tenth ``pclk`` edge after the edge that completes
the START write. VALID falls when the next conversion starts.

A START whose access phase ends on or before that tenth edge, the edge that
sets VALID included, restarts the conversion without reporting the one that
it replaces, so VALID stays 0 and neither SENSOR_DONE nor SENSOR_ALARM is
set for it. A write that clears ENABLE on the edge that sets VALID lets the
conversion complete.
