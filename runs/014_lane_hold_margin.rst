Lane with 15 ps of hold margin
==============================

Run 014 repeats the lane of run 011 from its placed database with one
change, the flow's hold margin raised from 8 to 15 ps. Run 011 missed hold
at FF by 0.6 ps on one path, from an intake register to the tile SRAM's
write data, which repair at global route had left at 8.0 ps or more on
estimated wires. The estimate was therefore off by at least 8.6 ps there,
and flat timing reads hold inside a lane 4 to 6 ps worse than the lane
alone, so the margin covers both. Synthesis, floorplan and placement are
run 011's, since the margin is read first by the repair after the clock
tree. The release folder's digest is that of the current lane inputs.

Repair after the tree found 2,113 endpoints under the margin and added
2,782 hold buffers (1,148 in run 011), and repair at global route added
197 more (158). Global routing ended with no overflow, and detailed
routing took 74 minutes on eight threads and ended with 0 markers.

=========================  ==================  ==================
figure                     run 011             run 014
=========================  ==================  ==================
cells placed               31,578              33,251
cell area                  4,993 um2           5,115 um2
utilization                56.6%               57.6%
setup, func SS             +85.2 ps            +82.9 ps
hold, func FF              -0.6 ps, 1 end      +10.2 ps
hold, scan_shift FF        -0.6 ps, 1 end      +10.2 ps
router markers             0                   0
DRC                        0                   0
static drop                0.33%               0.33%
power (workload, TT)       19.56 mW            19.59 mW
mutants, control           86.7%, 90%          86.7%, 90%
=========================  ==================  ==================

Sign-off passes every check but two. The slack check fails only on the
open item that listed run 011's hold miss, since nothing fails under it
now, and the item is removed. The record check fails because the figures
differ from runs/signoff.csv, which holds only a recorded run.

::

   fail pending/*: nothing fails under the pending row fbc_lane:slack: remove the row
   SIGNOFF FAIL fbc_lane (not signed off): 27 passed; failed: slack; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Flat timing of the top of run 015 with this lane passes (run 015). With
the lane of run 011 the same top missed by 5.6 ps on the lane's own path
into the tile SRAM, at three of the four lanes, which is the flat
allowance that the new margin holds.

The lane's abstract changed only in the extent of its routing
obstructions. Its release went into a folder of its own, from which the
top of run 016 was built, while run 015 still read the release of run 011.
The shift simulation of the routed lane passes both chains (2 x 3,210
flops).
