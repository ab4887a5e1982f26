Top static drop
===============

Run 006 failed sign-off's ``ir`` check with the bump source points: VDD 5.0%
and VSS 13.1% against 2%, VDD_SENSOR 0.10%, worst at the lanes' own supply
nodes. VDD and VSS have the same vias at every lane (M6-M7 672 cuts, M7-M8
2,058, M8-M9 1,176 to 1,568 a lane), so the grid did not explain the
difference.

Cause
-----

The bump script laid out every row from the VDD straps. The VSS M8 straps
run 2.0 um below the VDD ones, so each VSS pad's source points stopped
0.12 um short of the VSS via array at its crossing, while every VDD pad
covered its own. In the solver's netlist (``write_pg_spice`` on sign-off's
own script of run 006) no resistor joins the pad's first node to the via
array node beside it:

::

   R981968 Node_M8_227595_12051 Node_M9_227880_12671 R=7.875000e-01
   R984756 Node_M9_227880_13471 BPinNode_M9_227880_13600 R=1.000000e-03

Each VSS bump was therefore fed only along 25.5 um of M9 to the next VSS
crossing, about 6.4 ohm, and 50 to 60 mV were lost there. Moving only the
VSS points 2 um down onto their crossings took VSS to 4.76% on the same
database.

The remaining 5% on both rails is the grid. Sign-off feeds a hardened block
at the middle of each pin shape, so a lane's 27.9 mA enters its sixteen M6
pins of a net on the lane's centre line. In lanes 2 and 3 the nearest M7
strap was 3.4 um off that line, on M6 pins of 1.32 ohm/um; M7 (0.74 ohm/um)
then carried the current up to 43 um to an M8 strap, and M8 and M9 stood
43.2 um apart with a bump on every other crossing.

Fix
---

The supply is 0.7 V, so the top's 2% is 14 mV. The load is 115.3 mA on VDD
and 117.4 mA on VSS, four lanes of 19.56 mW and the spine, and each bump of
a rail serves 3,732 um2, about 8.3 mA over a lane.

=====================================  ===================  =================
stage, worst lane path                 run 006              new grid
=====================================  ===================  =================
pad to crossing (VSS)                  6.4 ohm, 50-60 mV    0
M8 and M9 mesh to the bumps            15 to 21 mV          6 to 7.6 mV
M7 to the next M8 strap                up to 12 mV          1.5 to 3.4 mV
M6 pin from the lane's centre line     up to 15.9 mV        0 to 1.4 mV
M6-M7 via of that pin (1.37 ohm)       4.3 mV               2.0 to 4.6 mV
lane node, top only                    35.0 / 91.3 mV       9.9 / 11.5 mV
=====================================  ===================  =================

- Each bump is centred on a crossing of its own net's M8 and M9 straps, on
  the same 43.2 um checkerboard, and stands only where both straps run the
  pad's length. The bumps move by up to about 10 um from run 006's map.
- M8 straps every 10.8 um and M9 every 7.2 um, widths and cut pitches as
  before. A net's sheet resistance on M8 and M9 falls from 10.8 ohm/sq to
  2.7 and 1.8.
- The M7 pitch follows the placed lanes (21.174 um) so that a VDD and VSS
  pair runs over both lane columns' centre lines.
- The sensor's single ground join takes the shortest tie that keeps 0.4 um
  from every other M8 shape, since the denser M8 can end beside its halo.

An M8 pitch of 8.0 or 7.2 um read lower (1.1% VDD, 1.65% VSS), but left no
tie for the sensor's ground that keeps its spacing.

Results
-------

The grid was rebuilt on a copy of run 006's database (signal wiring kept)
and sign-off's ``ir`` check run on it alone, with the lane's power of
run 005.

==========  =======  ======================  ========  ==========  ============
net         run 006  VSS points on crossing  new grid  lane alone  top and lane
==========  =======  ======================  ========  ==========  ============
VDD         5.00%    5.00%                   1.41%     0.286%      1.70%
VSS         13.08%   4.76%                   1.81%     0.229%      1.87%
VDD_SENSOR  0.10%    0.10%                   0.10%     --          0.10%
==========  =======  ======================  ========  ==========  ============

::

   drop/VDD pass 1.4089 % (at most 2), 9.86 mV at u_lane_3 (262.926, 139.356)
   drop/VSS pass 1.8074 % (at most 2), 12.7 mV at u_sensor (167.648, 90.812)
   drop/VDD_SENSOR pass 0.101 % (at most 2), 0.707 mV at u_sensor (167.648, 92.812)

The VSS margin is 1.35 mV, spent at the sensor's 9.3 um ground tie. The map
of run 006's VSS drop is doc/images/top_ir_vss_run006.png.

Not run here: DRC, LVS and routing on the new grid, which covers 44% of the
core on M9 and 30% on M8, and the routed top's timing with M7 straps at the
new pitch. The next top run makes them.
