Integration notes
=================

Richford-FBC is delivered as one hardened block, ``fbc_encoder``, with an
L-shaped outline. The upper-right notch, a third of the width and of the
height, belongs to the memory controller's write-queue partition. The block
owns no routing and no cells in the notch.

Placement in the SoC
--------------------

================================  ===========================================================
edge                              pins
================================  ===========================================================
left edge of the upper-left leg   ``s_axis_*`` (pixel input)
notch's left and bottom edges     ``m_axi_*`` (burst output, to the write queue)
bottom edge, under the spine      ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``apb_*``, ``scan_*``
================================  ===========================================================

The block routes signals on M1 to M7. M8 and M9 carry power, and the SoC
grid joins the block's M9 straps. The sensor supply ``VDD_SENSOR`` has its
own bump and must never be joined to ``VDD``.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous to each other. ``rst_n`` and
``presetn`` may be asserted asynchronously and are released inside the
block through synchronizers, so their release needs no timing at the SoC
level.

The memory controller is not reset with the block. ``rst_n`` may therefore
be asserted only together with the controller's reset, or while STATUS.IDLE
reads 1 after dealing was stopped with CTRL.ENABLE = 0 and a COMMIT. A core
reset at any other time can leave a burst half written and B responses
owed. After ``rst_n`` the block waits for a beat with ``tuser[0]`` set, so
the pixel source need not be reset with it.

``presetn`` may be asserted alone at any time. The block then stops dealing
at the next tile boundary and stays stopped until software commits a
configuration with ENABLE set.

Software sequence
-----------------

1. Write FRAME_BASE, FRAME_TILES and CTRL (ENABLE = 1, AXI attributes), then
   write 1 to COMMIT.GO.
2. Wait for STATUS.COMMIT_PENDING to read 0 before relying on the new
   settings. A frame takes the settings that stand at its first beat.
3. Each frame raises IRQ_STATUS.FRAME when its last burst has completed.
4. To stop, write CTRL.ENABLE = 0 and COMMIT, then poll STATUS.IDLE.
