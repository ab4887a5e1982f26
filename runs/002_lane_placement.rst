Lane through placement
======================

The lane was taken through synthesis, floorplan, power grid, scan
replacement, global and detailed placement with the project's lane flow
(``make lane-check``, four threads, RTL at ``STREAMS`` = 12). Timing is at
the SS corner with 5% derates and 30 ps of setup uncertainty, on estimated
wire parasitics and ideal clocks. Hold is at FF before any hold repair.

Earlier runs on this RTL sized the outline from the synthesized area. The
first outline, 157.68 um wide and taken from a stand-in, left the placed
lane at 46%. The outline now follows from the synthesized cells after scan
replacement, the taps and the SRAMs at 54%, which gives a die of 142.56 x
88.02 um, and the placed lane reads 53.6%.

=====================================  =========================
figure                                 value
=====================================  =========================
cells after synthesis                  29,859 (6,428 flops)
utilization after detailed placement   53.6% (6,457 um2)
setup WNS / TNS, SS                    +108.4 ps / 0
hold, FF, before repair                -7.0 ps, 7 endpoints
threshold voltages (placed cells)      8,099 LVT, 20,812 RVT, 0 SLVT
floorplan check                        pass
early sign-off                         lock, placement, sdc, constrained,
                                       exceptions pass
=====================================  =========================

The worst register path runs from a coefficient bank's read data through
the packer's field extraction::

   0.00    0.00 ^ g_coef_bank[0].u_sram.u_macro/clk (fakeram7_128x64)
 239.80  239.80 v g_coef_bank[0].u_sram.u_macro/rd_out[13] (fakeram7_128x64)
   ...
   0.05  945.95 v u_back.u_packer.stage2_field[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
         1058.26   data required time
         -945.95   data arrival time

The worst path overall is ``rst_n`` into the transform's plan register,
which spends 553 ps inside the lane through a reset fanout tree, and still
meets. The hold misses are on the tile SRAM's address pins, whose 50 ps hold
requirement the repair after the clock tree must cover.

Not run here: clock tree, routing, scan stitching and the SLVT swap. A trial
clock tree, outside the committed flow, gave +34 ps of setup and +16 ps of
hold on estimated parasitics with 920 hold buffers.
