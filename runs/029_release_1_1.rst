Release 1.1: clean make signoff, release runs and hand-off
==========================================================

Run 029 is a plain ``make signoff`` in a fresh clone of commit ``f3c068d``
with an empty build folder, started at 05:22. That commit holds release
1.0's RTL, flows, constraints and sign-off configurations, the mended hold
ECO stage (run 024), the ports ECO and its configuration
``signoff/fbc_encoder_ports.toml`` (run 026), and the record of lane run
014, top run 016 and ports run 026. Threads were those of the Makefile:
eight for the flows' multi-threaded steps and the ECO stages, four for
each sign-off run.

make signoff
------------

It took 3 hours and 10 minutes (the lane to its routed database 50
minutes, the top's flow 38, the ports ECO 29 with 28 minutes of detailed
routing, the ports ECO's sign-off 41) and ended with exit 0::

   SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_encoder-ports: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: open under signoff/pending: top-ports-check
   signoff: every level and script passed, except those open under signoff/pending

The record check of each configuration compared its figures with
``runs/signoff.csv`` and passed (15 items in the lane, 16 in each top).
The hold ECO reported ``repair none`` (func hold +2.0 ps at fast on the
flow's parasitics), so release 1.0's top was judged with its plain
configuration.

==========================================  ====================================  ====================
database                                    md5 in run 029                        as
==========================================  ====================================  ====================
lane ``6_final.odb``                        ``9234508ffaccb7fcc7c97442d25e222e``  runs 022 and 028
top after the hold ECO, ``7_eco.odb``       ``21a856f9c2f44a8f97eb645a1cc7c4e9``  runs 022, 024, 028
ports ECO ``8_ports.odb``                   ``4a01c14c61af577c040302adaa0173b7``  run 026
ports ECO netlist ``8_ports.v``             ``24fdb9f8f993a488e88f367a3dd3d4f9``  run 026
==========================================  ====================================  ====================

So release 1.0's databases are rebuilt byte for byte, and the ports ECO
on them gives run 026's database byte for byte. The ECO's stage report
equals run 026's: 105 ports listed, 89 ``BUFx4_ASAP7_75t_L`` added, 13
tie cells moved, 3 inputs left (``m_axi_awready``, ``m_axi_bresp[1]``,
``m_axi_bvalid``, no row within 32.5 to 38.3 um), 227 nets routed again
with those of 20 neighbouring cells, two route attempts, 0 markers.

The project's scripts, as printed. On release 1.0's databases::

   ok   utilization 53.5% (target 54%, 50% to 58% allowed)
   XCHECK PASS  18 control outputs known in 1045 samples
   scan_shift: 2 passed, 0 failed                    (the lane)
   check_top_floorplan: pass
   ok   whole    4 lanes+top       0 of 148606 cells SLVT,  0.00% (limit 28%)
   ok   5 SRAMs within their limits, from build/signoff/fbc_lane/power/instances.tsv
   ok   VDD          lane 0.332% (limit 1%)  top 1.412% (limit 2%)  sum 1.743% (limit 3%)
   ok   VDD_SENSOR   lane   none (limit 1%)  top 0.101% (limit 2%)  sum 0.101% (limit 3%)
   ok   VSS          lane 0.255% (limit 1%)  top 1.807% (limit 2%)  sum 2.063% (limit 3%)
   scan_shift: 10 passed, 0 failed                   (the routed top)

On the ports ECO's database, with its sign-off's parasitics::

   port_wires: longest input wire 137.6 um, longest output wire 40.3 um, slowest output 64.5 ps at SS
   port_wires: fail, 49 ports miss the targets       (open under signoff/pending)
   check_bumps: pass                                 (VDD 20 and VSS 21 bumps on the 43.2 um lattice)
   ok   whole    4 lanes+top       0 of 148695 cells SLVT,  0.00% (limit 28%)
   ok   VDD          lane 0.332% (limit 1%)  top 1.494% (limit 2%)  sum 1.826% (limit 3%)
   ok   VDD_SENSOR   lane   none (limit 1%)  top 0.101% (limit 2%)  sum 0.101% (limit 3%)
   ok   VSS          lane 0.255% (limit 1%)  top 1.811% (limit 2%)  sum 2.066% (limit 3%)
   scan_shift: 10 passed, 0 failed                   (all ten chains of the ECO's top)

The four-state run (``make check-x``) simulates the RTL, which the ECO
does not change; it ran once, in the lane's job. SRAM power is read from
the lane's sign-off, which the ECO does not change either.

Flat timing (both netlists with each lane instance's parasitics, slack in
ps; every unconstrained endpoint listed and bounded by a max delay)::

   release 1.0          mode      corner   setup WNS   hold WNS
                        func        slow        34.0       22.9
                        func        fast       245.4        2.0
                  scan_shift        slow       821.7       22.9
                  scan_shift        fast       962.7        2.0
   ports ECO            func        slow        35.1       21.5
                        func        fast       241.7        1.9
                  scan_shift        slow       821.7       21.5
                  scan_shift        fast       962.7        1.9

No setup or hold endpoint violates in either. Every figure equals run 022
(release 1.0) or run 026 (ports ECO).

A fault in ``make signoff``
---------------------------

The ports stage's first step, ``top-ports-before``, named the hold ECO
stage (``top-eco``) as a prerequisite, and through it the top's flow
(``top-final``); make runs such phony targets again. So in run 029, while
release 1.0's top sign-off was running (from 06:55), the flow's final
report step ran again at 06:59 and rewrote the flow's final database, and
the hold ECO ran a second time and rewrote ``7_eco.odb`` at 07:00:44. The
final report step ran again because the top's input stamp
(``top-stamp`` in ``flow/top/top.mk``), when the digest of the inputs is
unchanged, touches every file under the flow's results folder but none
under its logs folder, and the flow's final report step is made as a log
file from the filled database; after a touch that log is older than its
input, so every later call of ``top-final`` runs the final report again.
Both wrote the same bytes (md5 ``21a856f9...`` for both databases after the
run), the sign-off reads only ``7_eco.odb``, ``7_eco.gds`` and the
synthesis netlist, ``7_eco.odb`` was being written for under one second,
and every step of that sign-off passed, so no figure of this run depends
on it. But a sign-off that had opened the file in that second could have
read a partial database. The commit after the release mark has
``make signoff`` pass ``TOP_PORTS_AFTER_ECO=1`` to the ports stage, which
then only checks that the hold ECO's database exists and runs neither the
flow nor the hold ECO again. That change has not been run in a clean
``make signoff``. The stamp's touch itself is unchanged, so a later
``make top-final`` on a built folder still runs the flow's final report
step again (with the same result).

Release runs
------------

``signoff run CONFIG --release --out DIR`` on run 029's databases, each
on four threads, beside the build (the lane's 16 minutes, release 1.0's
top 42, the ports ECO 40)::

   SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_encoder-ports: 31 passed; not applicable: antenna, rebuilt, faults

Each included its record check (15, 16 and 16 items). The ports ECO's
figures from its release run: setup +26.2 ps, hold +1.9 ps, 18,344 timed
endpoints, power 83.59 mW (workload, TT); release 1.0's top: setup +25.6
ps, hold +2.0 ps, 83.59 mW.

Hand-off
--------

``make handoff NOTES_TOP_RUN=029 NOTES_LANE_RUN=029`` on run 029's
databases (14 minutes) built every view from the ports
ECO's database and its sign-off's parasitics. From its log:

- the merged GDS holds four instances of ``fbc_lane`` on their database
  outlines, the SRAMs empty as the kit gives them, ``fbc_sensor`` present
  and empty, and 0 shapes in the notch (``handoff_gds: pass``);
- the L-shaped abstract read back in OpenROAD and in KLayout
  (``check_abstract: pass`` in each), with 0 signal pins differing from the routed
  top's;
- the timing model against the routed block at 1,005 port values a
  corner, at 4 fF: worst differences -1.60 ps at SS, -2.32 ps at TT and
  -2.64 ps at FF (``m_axi_bready``), within the 10 ps tolerance; the
  sweep of loads and input edges passes from 1 to 4 fF and up to 20 ps at
  every corner, and its report equals run 026's line for line (at 8 fF
  the output transition is up to 11.21 ps off, at 16 fF up to 32.49 ps);
- the sensor's keep-out file rebuilds the routed top's keep-out
  (``check_sensor_keepout: pass``).

It ended failed on its last step only, ``handoff-notes-check``, because
the seven committed tables of the integration notes named runs 026 and
022. With the run numbers set aside each table equalled the new one; the
new tables were committed, and ``scripts/check_notes.sh`` then passed
against run 029's tables. The two README pictures from run 029 are byte
for byte those committed from run 026.

Not checked
-----------

The top's hold at FF is met with +1.9 ps in the ports ECO and +2.0 ps in
release 1.0, in sign-off and flat; no run measured it against another
extraction. The port wire target stays open for 49 ports above lane 3
(``signoff/pending``). The SRAM figures rest on the kit's abstract views.
