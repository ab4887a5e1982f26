Top with straps at the spine's edges, on lane run 014
=====================================================

Run 016 is the top of run 015 with one change to the grid and the lane of
run 014 in place of run 011's. In run 015 the static drop of VDD reached
2.28% at clock buffers beside u_lane_1, and VSS 1.99% at the same place.
The spine's M1 and M2 rails are fed only from the M5 straps, since the
lanes' grid stops at their halo, and with the M5 pattern counted from the
core's edge the nearest pair stood 9.4 um inside the spine's first row
beside the lanes. The M5 pairs are now counted from that row, so that one
runs 0.3 um inside each end of the spine's rows:

::

   pdn: M5 pairs from 5.492 um every 10.8 um, spine rows from 145.692 um

Hold repair added 1,368 buffers after the tree and 139 at global route
(1,097 and 82 in run 015). The difference follows from the lane's views,
whose input paths carry more delay with the lane's larger hold margin.
Detailed routing took 49 minutes on eight threads and ended with 0
markers, and the hold ECO passed the database through unchanged (func
hold +2.0 ps at fast on the flow's parasitics).

=============================  ======================  ======================
figure                         run 015                 run 016
=============================  ======================  ======================
lane release                   run 011                 run 014
setup, func SS                 +29.1 ps                +25.6 ps
hold, func FF                  +2.8 ps                 +2.0 ps
hold, scan_shift FF            +2.8 ps                 +2.0 ps
static drop VDD                2.28%                   1.41% (u_lane_3)
static drop VSS                1.99%                   1.81% (u_sensor)
static drop VDD_SENSOR         0.10%                   0.10%
router markers                 0                       0
flat, func setup slow          +25.3 ps (lane 014)     +34.0 ps
flat, func hold fast           +2.9 ps (lane 014)      +2.0 ps
=============================  ======================  ======================

The worst points of the drop are now the lanes' own supply nodes and the
sensor's ground tie, as in run 012, and the spine's rows no longer show.
Flat timing with the lane of run 014 passes every mode and corner, with
no allowed loads. At fast the lanes' registers are clocked 5.8 to 37.1 ps
after the spine's registers on their ports (u_lane_0 the latest, with one
balance buffer), and the lane boundaries keep 16.3 to 68.5 ps of hold.
All ten chains shift through on the routed top.

Sign-off ends in SIGNOFF OPEN with 28 checks passed, among them DRC (85
minutes), LVS, routing, electrical, slack, clocks, crossings, macros, IR,
gate-level simulation and mutants (29 of 30, control 17 of 20). The level
and record checks stay open, because the lane's sign-off fails on its
record and no clean make signoff run has been recorded. The ECO's [frozen]
table was not read, since the ECO changed nothing.

::

   SIGNOFF OPEN fbc_encoder (not signed off): 28 passed; open: levels, record; not applicable: frozen, antenna, rebuilt, faults

make check-ir with the lane of run 014 passes (sums 1.74%, 2.06% and
0.10%). The hand-off views were built from this run and the lane of run
014 (run 017).
