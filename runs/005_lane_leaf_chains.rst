Lane to GDS with leaf-ordered chains
====================================

Run 004 stopped at global routing with 10,265 hold buffers, a third of the
lane's cells. This run took the same placement (run 004's stages 1 to 3)
through the clock tree, routing, fill and the GDS with two changes to the
flow of commit ``54c9b63``, and then through the lane's first full sign-off
run and its timing views.

Cause
-----

A probe on run 004's tree chained the nine flops of one leaf in location
order and timed the shift steps at FF. Each step from a QN to the next SI
had about 19 ps of hold slack with no buffer, against the 20 ps margin that
the flow repaired to, so every step took a buffer. Steps between leaves see
the skew on top of that. At SS the free registers sat between 337 and
365 ps and the gated ones between 302 and 344 ps (placement estimates, M5
clock wires)::

   u_front.u_transform.queued[1]$_SDFF_PP0_/SI   19.5 ps (MET), same leaf, no buffer

Fix
---

The chains keep their flops and their ends, but after the tree each is
walked leaf by leaf, the leaves in a serpentine of their centres and the
flops of a leaf nearest first (``flow/common/scan_reorder.tcl``). The hold
margin is now 8 ps, which covers the 4 to 6 ps by which flat timing reads a
block's hold worse than the block alone::

   scan_reorder: chain 0 holds 3214 flops on 380 leaves, 379 steps between leaves
   scan_reorder: chain 1 holds 3214 flops on 353 leaves, 352 steps between leaves
   [INFO RSZ-0046] Found 1099 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 806 hold buffers.

=====================================  ============================  ============================
figure, at global route                run 004                       run 005
=====================================  ============================  ============================
hold buffers after the tree            10,265                        806 (51 more at global route)
instances                              42,242                        33,453
area, cells and macros                 7,464 um2                     6,824 um2
utilization                            61.9%                         56.6%
setup WNS / TNS (flow, SS)             +2.7 ps / 0                   +3.7 ps / 0
hold WNS (flow, FF)                    +19.4 ps (20 ps margin)       +7.8 ps (8 ps margin)
overflow                               0                             0
=====================================  ============================  ============================

The flow's worst setup path at global route ends on a clock gate's test
enable (``u_back.u_burst_buffer.g_beat[5].u_gate.u_icg/SE``), which the flow
times from ``scan_en`` because it leaves the scan controls free. Sign-off's
functional mode holds ``scan_en`` at 0, so that path is not timed there.

Routing
-------

Detailed routing took 1 h 59 min on eight threads. It came down to two
violations after 15 iterations and kept them to the end of its 64::

   violation type: Metal Spacing
     srcs: inst:u_front.u_tile_sram.u_macro net:g_coef_bank\[0\].u_sram.rdata\[0\]
     bbox = (17.7760, 22.7040) - (17.8000, 22.7520) on Layer M4

The three SRAMs of the west column abut, and each one's lowest pin
(``rd_out[0]``, 48 nm above its bottom edge) stands closer than the M4
spacing to the obstruction of the macro below it. No routing can clear that.
The floorplan check now fails on macros closer than 1 um, and does so
on this run's placement::

   FAIL 2 macro pairs closer than 1.0 um: {g_coef_bank\[0\].u_sram.u_macro and g_coef_bank\[1\].u_sram.u_macro 0.0 um} ...

The fix, four rows between the stacked SRAMs, is in the floorplan after
this run. The lane has not yet been routed with it, so the two markers stand
in this run's database and in ``signoff/pending``.

Sign-off
--------

``signoff run signoff/fbc_lane.toml -j 4 --record`` on this run's
``6_final`` database, with the lane's views written from it one corner per
session, took 35 minutes. It gives ``SIGNOFF FAIL``: 23 checks pass and four
fail (routing, electrical, rtl, mutants). Every timing check passes.

=====================================  ============================
figure                                 sign-off, run 005
=====================================  ============================
setup slack, func, SS / TT / FF        +58.7 / +261.3 / +362.5 ps
hold slack, func, SS / TT / FF         +25.7 / +14.0 / +2.6 ps
clock latency at SS, skew              271 ps, 51 ps
placed cells, utilization              31,891, 56.6%
power (workload, TT)                   19.6 mW, of which SRAMs 12.8 mW
static drop                            0.29% (2.0 mV), fed at the M6 pins
SRAM power                             2.55 to 2.56 mW each (limits 4 and 3 mW)
DRC (kit deck)                         0
router markers                         2
coverage                               97.7% lines, 95.9% branches
mutants                                24 of 30 (80%), control 90%
=====================================  ============================

The failures:

- routing: the two M4 markers at the abutted SRAMs described above.
- electrical: 49 pins over the 320 ps slew limit at SS in both modes, worst
  377 ps, all SE pins behind the ``scan_en`` buffer tree, which repair at
  global routing judged on estimated wires; and ``scan_out[0]`` and
  ``scan_out[1]`` are driven straight from the last flop of each chain,
  since placement kept no port buffer there for the stitch to reuse.
- rtl: 367 registers of the RTL have no partner in the netlist, because
  synthesis removed constant and duplicate bits (``subband_count``,
  ``window``, ``coef_wr_data``, ``upcoming``, ``current`` and others). The
  comparison over random cycles then starts them from states the RTL never
  reaches and reports 522 registers as differing. The gate-level bench on
  the same netlist passes.
- mutants: the lane's bench runs only the workload test, and eight mutants
  survive it.

The flow's own final report, with the SPEF read once for both corners,
gave +9.9 ps of setup and +1.0 ps of hold, against sign-off's +58.7 ps and
+2.6 ps.
