Clean rebuild of release 1.0's databases with the mended ECO stage
==================================================================

Run 028 is ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of
``f894cfb`` with an empty build folder, started at 02:00. That commit holds
the mended hold ECO stage (run 024), the top's new input digest, and the
first version of the ports ECO. The run was stopped at 03:39, once the hold
ECO had written its database and the ports ECO had started with that first
version, which sends six port nets round lane 3 (run 026). It ran beside
run 026 at a lower priority, so its times are not the flow's.

==========================================  ====================================  ==========
database                                    md5 in run 028                        as run 022
==========================================  ====================================  ==========
lane ``6_final.odb``                        ``9234508ffaccb7fcc7c97442d25e222e``  yes
lane release: LEF, netlist, WC, TC, BC lib  as run 022                            yes
top after the hold ECO, ``7_eco.odb``       ``21a856f9c2f44a8f97eb645a1cc7c4e9``  yes
==========================================  ====================================  ==========

The hold ECO reported ``repair none`` and passed the routed top through.
The lane's GDS and SPEF differ from run 022's only where they carry their
date. The lane's sign-off gave SIGNOFF PASS (28 passed). So the mended hold
ECO stage and the new digest rebuild release 1.0's databases byte for byte.

Not run: the top's sign-off of release 1.0 (stopped), the ports ECO, its
sign-off and the project scripts. The record that the run was writing was
discarded.
