Run 041: clean make signoff of e750eeb
======================================

Run 041 is a plain ``make signoff`` in a fresh clone of ``e750eeb``, whose
``build`` link pointed at a new, empty folder. ``e750eeb`` has the RTL,
flows and constraints of ``3ebd811`` and adds the lane's bench at its own
ports and the planted ``out_last`` fault to the lane's sign-off
configuration (run 040). Threads were those of the Makefile: four up to
the clock tree and eight for routing in each flow, four for each sign-off
run. It ran beside a CI run for its first 17 minutes. It started at 21:10,
ended at 23:34 (2 hours and 24 minutes) with exit 0, and built both levels
itself::

   SIGNOFF PASS fbc_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every level and script passed

No row of ``signoff/pending`` was open. Without ``--record``, the record
check compared the figures with ``runs/signoff.csv`` and passed at both
levels (lane 15 of 15, top 16 of 16). The lane's ``faults`` check planted
``out_last_inverted`` while the top's flow was running beside it, and
passed (114 s).

Databases
---------

==========================================  ====================================  ==========================
database                                    md5 in run 041                        runs 038 and 039
==========================================  ====================================  ==========================
lane ``6_final.odb``                        ``9234508ffaccb7fcc7c97442d25e222e``  the same
top ``5_1_grt.odb``                         ``3f7f6d2266904e484e12cc0a95aa16bf``  ``1948e4e1…``
top after the hold ECO, ``7_eco.odb``       ``7db388674c998c875faafc1d8a1dd083``  ``97ddf172…``
==========================================  ====================================  ==========================

The top's databases differ from those of runs 038 and 039, although no
input of the top's flow changed. Two more builds of the top through
global routing, from the same lane release, tell where the difference
comes from:

- ``make top-grt`` of ``e750eeb`` in another checkout gave every database
  from ``1_synth.odb`` to ``5_1_grt.odb`` equal to run 041's byte for byte.
- ``make top-grt`` of ``3ebd811`` in a scratch checkout gave the same, with
  ``5_1_grt.odb`` at ``3f7f6d22…``.

So on this machine ``3ebd811`` no longer builds run 038's top databases
byte for byte, and the difference comes from the machine, not from
``e750eeb``. What on the machine changed was not traced; the installed
tools are the likely place, and they were not compared. Every figure that
sign-off and the scripts printed equals run 038's.

Figures
-------

==============================  ==================================================
figure                          run 041, as run 038
==============================  ==================================================
setup, top, func                +42.6 ps at SS
hold, top, func                 +5.3 ps at FF (``s_axis_tdata[103]`` to
                                ``u_dealer.in_data_q[103]``); output hold
                                +15.3 ps (``m_axi_wdata[42]``)
port register skew, clk         52.4 ps at SS (at most 55.6), 38.2 at TT, 30.4
                                at FF
cells, top                      12,339 after synthesis, 17,060 placed
wire length, top                182,168 um
power at the workload, TT       top 83.63 mW, lane 19.59 mW
lane                            setup +82.9 ps at SS, hold +10.2 ps at FF
flat timing                     func setup +20.8 ps at slow, hold +1.4 ps at fast
summed drop                     VDD 1.826%, VSS 2.068%, VDD_SENSOR 0.101%
SLVT share                      0 of 150,064 cells
SRAM power                      2.552 to 2.563 mW (estimate)
port wires                      pass; slowest output 28.2 ps at SS
scan shift                      all ten chains of the top and both of the lane
hold ECO                        repair none; the top passes through unchanged
==============================  ==================================================

The lane's mutants in this run, with both benches: 26 of 30 and 19 of 20
in control, as in run 040.

Release runs
------------

On run 041's databases, in the same clone, ``signoff run CONFIG --release
--out DIR`` passed at both levels (the lane with four threads, 23:41 to
23:59; the top with eight, 23:41 to 00:05)::

   SIGNOFF PASS fbc_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At a release the lane's extra bench does not count in coverage or
mutants, and the lane's faults check still planted ``out_last_inverted``
and caught it through ``make lane-port-bench`` (100 s). No hand-off was
built from these databases and no tag was made.
