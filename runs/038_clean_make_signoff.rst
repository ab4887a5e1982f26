Run 038: clean make signoff of 3ebd811
======================================

Run 038 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
``3ebd811`` whose ``build`` link pointed at a new, empty folder. That commit
holds the write master that lets bursts of different AXI IDs be
outstanding together (``c10bd8e``, run 037) and the top flow's repair
margins (slew 30%, hold 15 ps). Threads were those of the Makefile: four
up to the clock tree and eight for routing in each flow, four for each
sign-off run. It started at 06:52, ended at 09:00 (2 hours and 8 minutes)
with exit 0, and built both levels itself::

   SIGNOFF PASS fbc_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbc_encoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every level and script passed

No row of ``signoff/pending`` was open. The run wrote its figures to
``runs/signoff.csv``, which is committed with this record; ``record`` is
therefore not applicable in it.

==========================================  ====================================  ==========================
database                                    md5 in run 038                        as
==========================================  ====================================  ==========================
lane ``6_final.odb``                        ``9234508ffaccb7fcc7c97442d25e222e``  runs 022, 029, 032, 034
top ``5_1_grt.odb``                         ``1948e4e174d1cafecffb087188e8ad0f``  trial top of ``3ebd811``
top after the hold ECO, ``7_eco.odb``       ``97ddf1720082e4c85e1e5a94ac60dacb``  trial top of ``3ebd811``
==========================================  ====================================  ==========================

The trial top of ``3ebd811`` was built beside the clean run in a scratch
checkout with the lane release of run 036, and its sign-off without the
bench, coverage, mutants and DRC passed every check that it ran before the
clean run's top had been routed. Its databases equal run 038's byte for
byte. The hold ECO found no scene missing hold (flow: setup +42.7 ps at
slow, hold +7.9 ps at fast) and passed the top through unchanged.

The top
-------

==============================  ==================================================
figure                          run 038
==============================  ==================================================
setup, func                     +42.6 ps at SS (``m_axi_awready`` to
                                ``u_write_master.outstanding_q[3]``)
hold, func                      +5.3 ps at FF, +13.8 ps at TT, +21.8 ps at SS
                                (``s_axis_tdata[103]`` to
                                ``u_dealer.in_data_q[103]``)
output setup, func, SS          +47.7 ps (``u_core_reset_sync.stage2`` to
                                ``m_axi_wvalid``)
slew, SS                        286.6 ps at most (limit 320),
                                ``u_lane_port_2.lane_in_data[71]``
clock-pin slew at TT            44.1 ps (at most 60),
                                ``u_config_sync.copy_axi_id[2]``
port register skew, clk         52.4 ps at SS (at most 55.6), 38.2 at TT, 30.4
                                at FF
static drop, top                VDD 1.494%, VSS 1.813%, VDD_SENSOR 0.101%
cells                           12,339 after synthesis, 17,060 placed
utilization                     58.8%
wire length                     182,168 um
power at the workload, TT       83.63 mW
coverage                        98.5% of lines, 97.7% of branches
mutants                         29 of 30, 17 of 20 in control
routing, DRC                    0 opens, shorts or rule violations; DRC pass
==============================  ==================================================

Synthesis gave 422 cells more than run 036 (11,917), for the table of
bursts in flight, and placement 1,732 more (run 036: 15,328), under the new
repair margins; the cells added by each margin were not counted apart.
Utilization moved from 58.6% to 58.8%. The port register skew at SS rose
from 33.1 ps (run 036) to 52.4 ps, within its limit of 55.6 ps with 3.2 ps
to spare; the register at the early end is ``u_skid_buffer.wdata[38]``.

Scripts
-------

==================  ==============================================================
script              run 038
==================  ==============================================================
port wires          pass; every non-exempt port's cell within 7.5 um of wire
                    (``m_axi_bid[3]``), slowest output 28.2 ps at SS
SLVT share          0 of 150,064 cells
SRAM power          2.552 to 2.563 mW (estimate)
summed drop         VDD 1.826%, VSS 2.068%, VDD_SENSOR 0.101% (at most 3%)
scan shift          all ten chains of the top and both of the lane
flat timing         func setup +20.8 ps at slow, hold +1.4 ps at fast
==================  ==============================================================

Flat timing's hold at fast, +1.4 ps, is 3.9 ps below the top's own
+5.3 ps and is the thinnest margin of the run. Its path runs from
``u_skid_buffer.wdata[42]`` to the output ``m_axi_wdata[42]``, which
sign-off's output hold at FF puts at +15.3 ps; the 13.9 ps between the two
were not traced. The worst hold path across the lanes' edge in flat timing
has +23.9 ps.

The lane
--------

The lane was built from its own RTL, which has not changed since release
1.1, and its routed database equals that of earlier runs byte for byte.
Its figures are run 036's: setup +82.9 ps at SS, hold +10.2 ps at FF.

Release runs
------------

In the same clone, ``signoff run --release`` of the lane gave SIGNOFF
PASS with 29 checks. The top's ``signoff run --release`` was
still running its mutants and DRC when the machine was shut down; its
result is not on record, and its log and build folder were lost with the
machine's cache. Neither is part of the sign-off claim, which rests on the
``make signoff`` above. The head is not a release.
