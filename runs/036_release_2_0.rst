Run 036: release 2.0 signed off
===============================

Run 036 is ``make signoff SIGNOFF_RECORD=--record`` of ``e249e20`` in the
build folder of run 034. That commit differs from run 034's ``eae6d8a``
in no input of either level's flow: it removes the clocks row from
``signoff/pending``, names the top's chain inputs by chain in flat
timing's list, and adds a core reset stimulus to the testbench. Every stage
found its digest current and built nothing::

   top-eco: /work/main/build/top/eco/7_eco.odb is current
   top-eco-gds: /work/main/build/top/eco/7_eco.gds is current

Both levels then passed, and so did every project script::

   SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and script passed

The whole run took 49 minutes, all of it in the two sign-offs and the
scripts, with the top's DRC (about 39 minutes) and mutants the longest.

The top
-------

==============================  ==================================================
figure                          run 036
==============================  ==================================================
setup, func                     +47.6 ps at SS (``m_axi_bvalid`` to
                                ``u_write_master.outstanding_q[3]``)
hold, func                      +4.2 ps at FF, +13.0 ps at TT, +23.2 ps at SS
output setup, func, SS          +72.2 ps (``u_core_reset_sync.stage2`` to
                                ``m_axi_awvalid``)
clock-pin slew at TT            47.4 ps (at most 60), ``u_dealer.offer_tiles_q[6]``
port register skew, clk         33.1 ps at SS (at most 55.6)
static drop                     VDD 1.494%, VSS 1.812%, VDD_SENSOR 0.101%
cells                           11,917 after synthesis, 15,328 placed
utilization                     58.6%
wire length                     179,452 um
power at the workload, TT       83.58 mW
coverage                        98.5% of lines, 97.6% of branches
mutants                         29 of 30, 17 of 20 in control
router markers, DRC             0, 0
==============================  ==================================================

The gate on the four AXI and stream outputs is now a timed path from the
core reset synchronizer's second flop, and it is the worst output setup path
at SS with 72 ps to spare. The synchronizer's recovery check passes by
1.099 ns.

The clocks check
----------------

Every item of the top's clocks check passed, and no row of
``signoff/pending`` covers any of them:

==========================  ==============================================================
item                        run 036
==========================  ==============================================================
tree/func, tree/scan_shift  4,279 clock pins on a built tree
slew/func/TT                47.4 ps (at most 60), ``u_dealer.offer_tiles_q[6]``, 0 of 4,274 over
slew/scan_shift/TT          47.4 ps, the same pin
port_skew/func/SS/clk       33.1 ps (at most 55.6), 0 of 318 port registers over
port_skew/func/TT/clk       26.0 ps
port_skew/func/FF/clk       22.3 ps
``port_skew/func/*/pclk``   8.4, 7.3 and 6.6 ps at SS, TT and FF (at most 250)
``port_skew/scan_shift/*``  as func, against 500 ps
==========================  ==============================================================

Run 033 failed two items of this check and its record named only
``slew/func/TT`` (61.5 ps). Its report is no longer at hand. The slew at a
clock pin is the same in both modes, so the second was most likely
``slew/scan_shift/TT`` at the same figure, which was not read.

Scripts
-------

The port check passed with every non-exempt port's cell within reach of its
pin and the slowest output at 29.3 ps at SS. Flat timing passed with setup
+34.7 ps and hold +4.2 ps, its ten listed unconstrained endpoints in func
all bounded. Scan shift passed on all ten chains, the SLVT share is 0, and
the summed drop is VDD 1.826%, within 3%.

Release runs
------------

``signoff run CONFIG --release`` on the same databases, each with its own
``--out``, passed at both levels, the record check included::

   SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff NOTES_TOP_RUN=036 NOTES_LANE_RUN=036`` then built the views
and stopped, as the procedure expects, on nine tables that named run 029.
The tables and the picture were committed from ``build/handoff``, and
``scripts/check_notes.sh`` passed on them. The timing model is within
0.36 ps of the block at 4 fF and within 10 ps from 1 to 16 fF at every
corner.

Not run
-------

The release procedure's second ``make signoff``, in a clean checkout with
an empty build folder, was not run for release 2.0. Run 034 built both
levels from empty folders, and run 036 signed off the same databases from
the release commit. The lane's routed database equals that of runs 022 and
032 byte for byte.
