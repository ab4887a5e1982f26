Top through placement
=====================

The top was taken through synthesis, the L-shaped floorplan, lane and
sensor placement, the power grid, scan replacement and placement
(``make top-place``, four threads), with the lanes as hard macros read from
the placed lane's abstract and timing views (run 002). Timing is at SS with
5% derates, estimated parasitics and ideal clocks.

The first top floorplan took a 300 x 300 um die from a lane estimate of
125 x 88 um. The placed lane is 142.56 um wide, so the die now follows from
the lane's LEF in the flow configuration: 335.29 x 275.40 um, with a 48 um
spine and a 5.4 um channel in each pair.

=====================================  =========================
figure                                 value
=====================================  =========================
spine cells after synthesis            11,623 (4,195 flops)
setup WNS / TNS, SS                    -36.5 ps / -36.5 ps
worst register-to-register path        met
floorplan check                        pass (31 items)
early sign-off                         lock, placement, sdc, constrained,
                                       exceptions pass
=====================================  =========================

The only failing endpoint is ``s_axis_tready``, reached from the ``rst_n``
pin through the gate that drops ``tready`` as soon as the reset is asserted.
It is bounded by a maximum delay of one period, less the port's 500 ps
output budget, and the path crosses the die from the reset pin on the bottom
edge to the pixel pins on the upper-left edge::

     1    0.92   14.28    2.06    2.06 ^ rst_n (in)
     4   13.58   75.81   51.60   53.65 ^ input96/Y (BUFx3_ASAP7_75t_R)
     4   30.40  101.40   73.93  139.50 ^ place2364/Y (BUFx5_ASAP7_75t_R)
     1   16.28  135.25  114.29  313.38 ^ _17149_/Y (AND2x2_ASAP7_75t_R)
     1   17.35   97.12   88.38  426.45 ^ place1672/Y (BUFx3_ASAP7_75t_R)
   ...
   worst slack max -36.52

The miss is within the 55 ps that this stage allows. The fix belongs to
placement and repair after the clock tree, by buffering that one net along
the spine.

Not run here: clock tree, routing, the join of the top grid to the lanes'
M6 pins at sign-off, scan stitching, and IR drop.
