Release 1.0: clean make signoff, release runs and hand-off
==========================================================

Run 022 is a plain ``make signoff`` in a fresh clone of commit
``0dd5fa7`` with an empty build folder. That commit holds the RTL, flows,
constraints and sign-off configurations of run 021 (and of lane run 014
and top run 016), the record that run 021 wrote, and an empty
``signoff/pending``. Threads were those of the Makefile: eight for the
flows' multi-threaded steps and four for each sign-off run.

make signoff
------------

It took 2 hours and 4 minutes (detailed routing 31 minutes in the lane and
19 in the top) and ended with exit 0::

   SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every level and script passed

The hold ECO reported ``repair none`` (func hold +2.0 ps at fast on the
flow's parasitics), so the top was judged with its plain configuration.
The record check of each level compared its figures with
``runs/signoff.csv`` and passed (15 items in the lane, 16 in the top).
The project's scripts, as printed::

   ok   utilization 53.5% (target 54%, 50% to 58% allowed)
   check_top_floorplan: pass
   ok   whole    4 lanes+top       0 of 148606 cells SLVT,  0.00% (limit 28%)
   ok   5 SRAMs within their limits, from build/signoff/fbc_lane/power/instances.tsv
   ok   VDD          lane 0.332% (limit 1%)  top 1.412% (limit 2%)  sum 1.743% (limit 3%)
   ok   VDD_SENSOR   lane   none (limit 1%)  top 0.101% (limit 2%)  sum 0.101% (limit 3%)
   ok   VSS          lane 0.255% (limit 1%)  top 1.807% (limit 2%)  sum 2.063% (limit 3%)
   scan_shift: 2 passed, 0 failed        (the lane)
   scan_shift: 10 passed, 0 failed       (the routed top)

Flat timing (both netlists with each lane instance's parasitics, slack in
ps)::

       mode      corner   setup WNS   setup TNS  setup ends    hold WNS    hold TNS   hold ends
       func        slow        34.0         0.0           0        22.9         0.0           0
       func        fast       245.4         0.0           0         2.0         0.0           0
 scan_shift        slow       821.7         0.0           0        22.9         0.0           0
 scan_shift        fast       962.7         0.0           0         2.0         0.0           0

The lane's routed database, netlist, LEF, Liberty views and scan report
are byte for byte those of run 021, and so are the top's ECO database and
netlist; the GDS and SPEF files differ only in their headers' dates.

Release runs
------------

``signoff run CONFIG --release --out DIR`` on run 022's databases, each
on four threads, beside the build (the lane's 15 minutes, the top's 44)::

   SIGNOFF PASS fbc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_encoder: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's APB clock, read from sign-off's ``func`` reports: setup +215.1
ps at SS, +418.3 at TT, +534.3 at FF; hold +30.2, +15.2 and +7.1 ps.

Hand-off
--------

``make handoff NOTES_TOP_RUN=022 NOTES_LANE_RUN=022`` on run 022's
databases (four threads, about 7 minutes) built every view. From its log:

- the merged GDS holds four instances of ``fbc_lane`` on their database
  outlines, the SRAMs empty as the kit gives them, and the cell
  ``fbc_sensor`` present and empty for the analog team's layout;
- the L-shaped abstract read back in OpenROAD and in KLayout
  (``check_abstract: pass`` in each), with 0 abstract and 0 GDS shapes in
  the notch;
- the timing model against the routed block at 1,005 port values a
  corner: worst differences -3.03 ps at SS (``apb_prdata[12]``), -2.73 ps
  at TT and -3.35 ps at FF (``m_axi_bready``), within the 10 ps
  tolerance;
- each mode's SDC read back with the netlist and SPEF gives the slack of
  the session that wrote it (top func setup +25.6 ps, hold +22.9 ps at
  SS; the lane's budget SDCs likewise).

It ended failed on its last step only, ``handoff-notes-check``, because
the six committed tables of the integration notes named runs 016 and 014.
With the run numbers set aside each table equalled the new one; the new
tables were committed with the two README pictures from that run's
``build/handoff``, and the check was run again at the landing commit.

Not checked
-----------

The top's hold at FF is met with +2.0 ps, in sign-off and flat; no run
measured it against another extraction. The hold ECO stage repaired
nothing here, so its route was not exercised (run 019 is the open item).
The SRAM figures rest on the kit's abstract views.
