Lane to GDS
===========

The lane was taken from synthesis to GDS with the project's lane flow
(``make lane-final``, four threads, RTL at ``STREAMS`` = 12). The flow now
stitches the two scan chains by location after global placement, builds the
clock tree with the clock wires estimated on M5 and the SRAM clock pins off
the tree, hangs each SRAM on the nearest register leaf afterwards, re-reads
the constraints and repairs setup and hold with a 20 ps hold margin, and
then routes, fills and writes ``6_final.odb`` and ``6_final.gds``.

Each chain holds 3,214 flops, an even number, so neither inverts the pattern
at ``scan_out`` even though every SDFH stage inverts its bit. The flow
writes the order and polarity of each chain to ``scan_chains.rpt`` beside
its reports, for the shift simulation. The floorplan check traces both
chains through repair buffers and passes on the placed lane. On the
placement of run 002, which has no chains, it fails as it should::

   FAIL chain 0 does not reach scan_out[0] (0 flops, forks or ends after 0 flops at scan_in[0])
   FAIL chains hold 0 of 6428 scan flops

The first attempt stopped in the clock tree step. Hold repair after the
tree met the resizer's cap of a fifth of the instances, with one endpoint
behind the ``scan_in[1]`` pin that it could not reach::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6371 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The chains were stitched after the port buffers had been placed, so
``scan_in`` drove the first SI directly from the pin. The stitch now puts a
buffer at each ``scan_in`` pin, and the repair after the tree may add up to
40% of the instances. The second attempt met hold within its margin::

   [INFO RSZ-0046] Found 6288 endpoints with hold violations.
       final |       0 |   10265 |            0 |   +11.2% |  20.001 |   0.000 | u_back.u_burst_buffer.g_beat[15].data[31]$_DFF_P_/SI

Nearly every shift path from a QN to the next SI needs delay, and 10,265
hold buffers are a third of the lane's cells. The tree builder put the 40
clock gates on a tree of their own, apart from the 2,228 ungated registers
(``Clock net "clk" for macros has 40 sinks``), and the skew at the tree
step was 210 ps, so a chain that passes between gated and free registers
sees most of that as a hold miss. Ordering each chain by leaf net, and
balancing the gates with the registers, is the next work.

After global routing the lane still meets setup, but with 3 ps where
placement left 108. The hold buffers lengthen the functional paths that
share their nets, and the tree's skew takes the rest.

=====================================  ============================  ============================
figure                                 placement (run 002)           global route
=====================================  ============================  ============================
instances                              29,859 cells after synthesis  42,242 (10,399 hold buffers)
area, cells and macros                 6,457 um2                     7,464 um2
utilization                            53.6%                         61.9%
setup WNS / TNS                        +108.4 ps / 0                 +2.7 ps / 0
hold WNS                               -7.0 ps, before repair        +19.4 ps
clock skew, setup / hold               ideal clocks                  216 / 114 ps
global route overflow                  not run                       0 on M1 to M6
antenna violations                     not run                       0
slew violations                        not read                      64
threshold voltages                     0 SLVT                        0 SLVT (0%)
=====================================  ============================  ============================

Timing at global route is on the flow's own estimate with both corners
loaded (SS for setup, FF for hold, 5% derates, 30 and 10 ps uncertainty).
SLVT stays barred, because setup is met without it, so the share is 0%.

Not finished when this record was written: detailed routing, fill, the
final report, the GDS, the lane views from ``6_final`` and the full
sign-off run on these results. Their figures (routed WNS, TNS and hold at
SS and FF, DRC count, the sign-off verdict) are therefore missing here.
The 64 slew violations after the repair at global routing were not
examined.
