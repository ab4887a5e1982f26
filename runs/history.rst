Release history
===============

A release is one ``make signoff`` from a clean checkout that passes at every
level, ``signoff run --release`` on each level's databases from that run,
and the hand-off views built from the same databases. The integration
notes, section Builds and releases, give the procedure.

=======  ==========================  ==========================================  ========================  ==========================
release  commit                      built from                                  runs                      signed off
=======  ==========================  ==========================================  ========================  ==========================
1.0      ``d4ae3ba`` (tag ``v1.0``)  RTL, flows, constraints, sign-off           021 (``--record``), 022   ``fbc_lane``,
                                     configurations and record of ``0dd5fa7``                              ``fbc_encoder``
1.1      ``54c71cd`` (tag ``v1.1``)  RTL, flows, constraints and sign-off        024 to 027, 029           ``fbc_lane``,
                                     configurations of ``f3c068d``                                         ``fbc_encoder``,
                                                                                                           ``fbc_encoder-ports``
2.0      ``8cab2ac`` (tag ``v2.0``)  RTL, flows, constraints and sign-off        031 to 036                not signed off: no
                                     configurations of ``e249e20``                                         ``make signoff`` from a
                                                                                                           clean checkout passed
=======  ==========================  ==========================================  ========================  ==========================

Release 1.0
-----------

Run 022, one ``make signoff`` from a clean checkout and an empty build
folder at ``0dd5fa7``, ended with SIGNOFF PASS for ``fbc_lane`` and
``fbc_encoder``, and every project script passed: flat timing, the scan
shift of all chains at both levels, the four-state run, the IR sum, SRAM
power, the SLVT share and the floorplan and bump checks. ``signoff run
--release`` gave SIGNOFF PASS on each level's databases, and ``make handoff
NOTES_TOP_RUN=022 NOTES_LANE_RUN=022`` built every hand-off view from them.
Run 021 (``make signoff SIGNOFF_RECORD=--record`` at ``72139c3``) wrote the
record. Runs 021 and 022 repeat lane run 014 and top run 016 to the last
printed digit.

The RTL was frozen at ``6d354d3``. The lane's RTL changed once after that,
in ``87d86c9``, when the 104 register bits that synthesis proves constant
were removed (run 008).

Release 2.0
-----------

Release 2.0 is not signed off. Sign-off is one ``make signoff`` from a
clean checkout that builds every level and passes, and no such run passed
for it: the run that built its levels failed, and the run that passed
built nothing.

Release 2.0 implements the top again: a new layout with the AXI write
address and response pins off the notch's south edge, each port's cell
placed beside its pin and held from global placement on, 160 spare cells,
and a build whose stages run once on a built folder. Its spine carries five
mends. W beats are offered before the AW handshake, an AW of a new ID waits
for the outstanding bursts of the old one, a restarted sensor conversion no
longer reports the one it replaced, a frame's first beat and settings come
from one configuration copy, and the stream and AXI outputs are gated by the
synchronized core reset. The lane is release 1.1's. The lane's digest now
counts only its own RTL, and its ``6_final.odb`` has the md5
``9234508f...`` of runs 022, 032 and 034.

Run 034, ``make signoff`` of ``eae6d8a``, built both levels from empty
folders and failed only on a pending row with nothing under it and on flat
timing's list, which named the old first flops of chains 8 and 9. Run 036,
``make signoff SIGNOFF_RECORD=--record`` of ``e249e20`` in the same folders,
built nothing and gave SIGNOFF PASS at both levels with every project
script passing. ``signoff run --release`` then passed on each level, and
``make handoff NOTES_TOP_RUN=036 NOTES_LANE_RUN=036`` built the hand-off
views from the same databases. No ``make signoff`` in a clean checkout,
step 3 of the procedure, was run for this release. The hold
ECO passed the top through unchanged (``repair none``). Its figures are in
the README and in run 036's record.

Release 1.1's ports ECO is no longer built. Its script, configurations and
targets are kept in ``eco/release_1_1`` and run from ``54c71cd``.

Release 1.1
-----------

Release 1.1 keeps release 1.0's RTL, constraints, flows and sign-off
configurations with two exceptions. The hold ECO stage was mended (run
024), and it passes release 1.0's routed top through unchanged (``repair
none``), so it gives the same database byte for byte (md5 ``21a856f9...``
in runs 022, 024, 026, 028 and 029). The top's input digest no longer counts
the ECO stages (run 028).

The ports ECO is a script on that database with its own configuration,
``signoff/fbc_encoder_ports.toml`` (name ``fbc_encoder-ports``). It holds
the same locked limits, a ``[frozen]`` table against release 1.0's routed
top, and the bumps on the SoC's lattice. ``make signoff`` runs it after
release 1.0's two levels. In run 026 the ECO's database gave SIGNOFF PASS
for ``fbc_encoder-ports`` (setup +26.2 ps at SS, hold +1.9 ps at FF), and
``runs/signoff.csv`` holds that run's figures.

Run 029, one ``make signoff`` from a clean checkout and an empty build
folder at ``f3c068d``, gave SIGNOFF PASS for ``fbc_lane``, for release
1.0's ``fbc_encoder`` and for ``fbc_encoder-ports``. Every project script
passed except the ports check, whose wire target is open under
``signoff/pending`` for 49 ports above lane 3. ``signoff run --release``
then gave SIGNOFF PASS on each of the three, and ``make handoff
NOTES_TOP_RUN=029 NOTES_LANE_RUN=029`` built every hand-off view from the
ports ECO's database. Run 029 rebuilt the lane, release 1.0's top and the
ECO's database byte for byte (md5 ``4a01c14c...`` for ``8_ports.odb``, as
run 026) and printed each sign-off and script figure of runs 022 and 026
again to the last digit. Its three sign-offs and release runs each passed
their record check. Release 1.0 stays signed off at both levels.

In run 029, ``make signoff`` ran the top's flow and the hold ECO a second
time, from the ports stage, while release 1.0's top sign-off was reading
the hold ECO's database. Both wrote the same bytes, and no figure depends
on it. In the commits after ``54c71cd``, ``make signoff`` passes
``TOP_PORTS_AFTER_ECO=1`` to the ports stage, which then runs neither
again. That change has not been run in a clean ``make signoff``. The cause
of the second final report stays. The top's input stamp touches the flow's
results but not its logs, so each later call of ``top-final`` on a built
folder runs the final report step again.

At the README's scale, the routed top of the ports ECO looks as release
1.0's.

Figures
-------

The figures are sign-off's unless a make target is named. Release 1.1's
lane and release 1.0's top were signed off again in run 029, which printed
the figures of run 022.

======================  ==============================  ============================================  ============================================
target                  requirement                     release 1.0 (run 022)                         release 1.1 (runs 026 and 029)
======================  ==============================  ============================================  ============================================
tile interval           at most 64 ``clk`` cycles a     64.00 at both levels (sign-off bench)         as release 1.0
                        tile
core clock setup, lane  1.111 ns with 5% OCV and 30 ps  func +82.9 ps at SS, +270.4 at TT and +360.6  as release 1.0
                        uncertainty                     at FF, scan_shift +5,861.9 at SS
core clock hold, lane   10 ps uncertainty at every      func and scan_shift +38.0 ps at SS, +21.0 at  as release 1.0
                        corner                          TT and +10.2 at FF
core clock setup, top   as for the lane                 func +25.6 ps at SS, +167.1 at TT and +244.8  ports ECO func +26.2 ps at SS, +166.2 at TT
                                                        at FF, scan_shift +821.7 at SS                and +241.2 at FF, scan_shift +821.7 at SS
core clock hold, top    as for the lane                 func and scan_shift +22.9 ps at SS, +10.5 at  ports ECO +21.5 ps at SS, +10.4 at TT and
                                                        TT and +2.0 at FF                             +1.9 at FF
APB clock, top          200 MHz, 150 ps setup and 10    setup +215.1 ps at SS, +418.3 at TT and       not given for the ports ECO
                        ps hold uncertainty             +534.3 at FF, hold +30.2, +15.2 and +7.1 ps
                                                        (sign-off's ``func`` reports)
flat timing             both levels timed together      func setup +34.0 ps at slow and hold +2.0 ps  ports ECO func setup +35.1 ps at slow and
                                                        at fast, scan_shift setup +821.7 ps and hold  hold +1.9 ps at fast, scan_shift setup
                                                        +2.0 ps, no allowed loads                     +821.7 ps and hold +1.9 ps, every
                                                        (``make flat-timing``)                        unconstrained endpoint listed with a max
                                                                                                      delay (``make flat-timing-ports``)
port budgets            pixel 500 ps, AXI 610 ps, APB   in the SDCs, held by sign-off                 as release 1.0
                        2.0 ns, lane 390 ps
routing                 no overflow, no marker          0 overflow and 0 markers at both levels       ports ECO 0 markers
DRC and LVS             no error beyond a stock         DRC 0 and LVS pass at both levels             ports ECO DRC 0 and LVS pass, and its
                        block's classes                                                               ``[frozen]`` ports, logic, clock tree, pins,
                                                                                                      pin order and outline pass against release
                                                                                                      1.0's top
outline                 lane at most 12,600 um2, top    lane 142.56 x 88.02 um (12,548 um2), top L    as release 1.0
                        at most 92,400 um2              of 92,338 um2 in 335.29 x 275.40 um
macros                  21, five SRAMs in each lane     21 (sign-off macros)                          21
                        and the sensor
lane utilization        54%                             53.5% after placement, 57.6% after routing    as release 1.0
                                                        with 5,115 um2 of cells in 12,055 um2 of
                                                        core (``make lane-check`` and sign-off)
channels between lanes  at most 10 um                   5.376 um, no cells in them                    as release 1.0
                                                        (``make top-check``)
SLVT share              at most 28% of cells, each      0 of 33,251 lane cells, 0 of 15,602 top       0 of 148,695 overall
                        level and overall               cells and 0 of 148,606 overall, SLVT not      (``make check-slvt-ports``, run 029)
                                                        used (``make check-slvt``)
static IR drop          3% a rail, shared as 1% in a    lane VDD 0.33% and VSS 0.26%, top VDD 1.41%,  bumps on the SoC's 43.2 um lattice, top VDD
                        lane and 2% at the top          VSS 1.81% and VDD_SENSOR 0.10%, summed        1.49%, VSS 1.81% and VDD_SENSOR 0.10%,
                                                        1.74%, 2.06% and 0.10% (sign-off and          summed 1.83%, 2.07% and 0.10%
                                                        ``make check-ir``)                            (``make check-ir-ports``)
SRAM power              4 mW per 128x64, 3 mW per       2.552 to 2.563 mW each on the kit's abstract  as release 1.0
                        256x32                          views (``make check-sram-power``)
power                   none                            lane 19.59 mW, top 83.6 mW in all (workload,  top 83.6 mW
                                                        TT)
lane cells              29,854 planned (the             29,584 after synthesis, 33,251 placed         as release 1.0
                        requirements estimated 24,000)
top cells               about 12,500                    11,552 after synthesis, 15,602 placed         15,691 placed with 89 port buffers added
                                                                                                      (run 029)
scan                    ten chains, none ending on a    lane 2 x 3,210, all ten chains of the routed  all ten chains of the ECO's top shift
                        synchronizer's first stage      top shift through (8 x 3,210, 3,835 and 363)  through
                                                        (``make scan-shift-lane``,
                                                        ``make scan-shift-top``)
RTL coverage            90% lines and branches          top 98.5% and 97.6%, lane 97.7% and 96.7%     as release 1.0
mutants                 26 of 30, and 14 of 20 in       lane 26 of 30 (86.7%) with 90% in control,    as release 1.0
                        control logic                   top 29 of 30 (96.7%) with 17 of 20 (85%) in
                                                        control
hand-off model          10 ps tolerance                 SS, TT and FF within 3.4 ps of the routed     within 2.64 ps of the ECO's block at 4 fF at
                                                        block at 1,005 port values a corner,          every corner, within 10 ps from 1 to 4 fF
                                                        earliest arrivals within 0.01 ps, output      and for input edges up to 20 ps, output
                                                        slews exact (``make handoff-model-compare``)  transitions 11.2 ps off at 8 fF and 32.5 ps
                                                                                                      at 16 fF (``make handoff-model-sweep``)
port wires              every output driven by a        338 of 461 ports                              394 of 461 ports, 18 exempt (clock roots,
                        buffer within 15 um of wire of                                                unread inputs), 49 above lane 3 miss, 42 of
                        its pin, every input's first                                                  them with no row within 15 um of the pin
                        cell within 15 um                                                             (``make top-ports-check``, pending)
output transitions      at most 80 ps at SS into 4 fF   403.2 ps worst                                64.5 ps worst (``m_axi_bready``)
======================  ==============================  ============================================  ============================================

Closed
------

=======  ========================================================================================  =============
release  closed                                                                                    runs
=======  ========================================================================================  =============
1.0      the specification with the review table, the bit-exact reference model and its vectors,   --
         the RTL of the lane and the spine, the testbench (eleven runs, all passing, coverage in
         CI), constraints for ``func`` and ``scan_shift`` at both levels, both flows to GDS with
         scan chains, clock trees and balanced lanes, sign-off of both levels, flat timing, the
         scan shift simulation and the project's own checks, each shown failing on a broken input
         in CI
1.0      the lane's RTL comparison                                                                 008
1.0      the lane's router markers and ``scan_en`` slews                                           011
1.0      the top's static drop                                                                     009, 012, 016
1.0      the cut chain 9, the unbuffered ``scan_out[9]``, the lane abstract in the top's database  010
         and the crossing of ``answer_q``
1.0      the locked outline                                                                        --
1.0      hold at both levels                                                                       014, 015
1.0      flat timing                                                                               015, 016
1.0      the hand-off views and the integration notes                                              017, 018
1.0      the record                                                                                021
1.0      the clean ``make signoff``, the release runs and ``make handoff`` of release 1.0          022
1.1      the hold ECO's route, which opened the ``clk`` and ``pclk`` ports at their pins, so that  024
         its extraction lost their wire (the stage now routes such a port net again and fails on
         any extraction warning, and run 023's case agrees with sign-off within 0.1 ps in hold)
1.1      flat timing's unconstrained endpoints, each listed with its reason and its max delay      025
1.1      every output's transition within 80 ps at SS                                              026
1.1      the bumps on one 43.2 um lattice, the sensor's keep-out as a file beside its LEF, and     027
         the ``rst_n`` to output delays as a table in the integration notes
1.1      release 1.1, signed off for ``fbc_lane``, ``fbc_encoder`` and ``fbc_encoder-ports`` from  029
         one clean ``make signoff``, with ``--release`` on each and the hand-off views from the
         ports ECO's database
=======  ========================================================================================  =============

Open at release 1.1
-------------------

- ``top-ports-check`` is in ``signoff/pending``, because 49 ports above
  lane 3 miss the 15 um wire target. 42 of their pins have no row within
  15 um, since they stand in the 1.08 um strip between lane 3 and the
  notch's edge. ``m_axi_awaddr[20]`` to ``[26]`` reach 15.6 to 18.6 um,
  since the free sites nearest the corner lie about 2 um from its row
  point among the spine's own cells. Giving those sites to the ports with
  the least room left them at 15.2 to 19.0 um (run 030, not in a
  release). The pins and the port buffers' placement are the flow's, to be
  changed in the next full implementation (runs 026 and 030).
- ``make signoff`` runs the top's flow and the hold ECO a second time, as
  described under release 1.1 above.
- The top's hold at FF is +2.0 ps in release 1.0 and +1.9 ps in the ports
  ECO, in both modes, in sign-off and flat. It is met with no margin for a
  different extraction. The hold ECO's margin stays at 10 ps.
- The hand-off timing model's early library keeps the latest output slews
  (run 018), and its output transitions hold within 10 ps only from 1 to
  4 fF of load (11.2 ps off at 8 fF and 32.5 ps at 16 fF, runs 026 and
  029).
- The SRAM power and the SRAM timing rest on the kit's abstract SRAM views,
  and are estimates.
