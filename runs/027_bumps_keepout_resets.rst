Bumps on one lattice, the sensor's keep-out file and reset delays
=================================================================

Three items for release 1.1, measured on release 1.0's routed top (run
022: ``build/top/eco/7_eco.odb``, ``6_final.spef``, the lane release of
run 022). No database was rebuilt, and release 1.0's flows, constraints
and sign-off configurations are unchanged.

Bumps
-----

The specification placed the bumps on a 43.2 um checkerboard with each
bump centred on a crossing of its own net. The top grid's ``VSS`` straps
run 2 um west and south of the ``VDD`` straps at pitches that divide
43.2 um, so both rules cannot hold on one lattice. Release 1.0's file had
every ``VDD`` bump 2 um north-east of the ``VSS`` lattice, and the search
for the nearest crossing had moved ten bumps by a strap pitch or more (the
west column, the top row and the ``VSS`` bump beside the sensor). In the
west column a pad edge that meets the end of its M8 strap exactly (5.88 um
for ``VDD``, 3.88 um for ``VSS``) compared as outside it in floating point.

``scripts/bumps.tcl`` with ``BUMPS_LATTICE=1`` now puts every bump on the
lattice from (11.88, 11.88) um, a quarter pitch inside the core, on which
every ``VSS`` site is a ``VSS`` crossing. ``VDD`` moves, because ``VSS``
has the smaller margin. A site keeps its bump only where the pad is inside
the die, clear of the notch's M9 obstruction and the sensor's placement
blockage, and covers a via of its own net. Without the setting the script
writes release 1.0's file byte for byte.

::

   bumps: VDD 20 bumps, 360 points
   bumps: VSS 21 bumps, 558 points
   bumps: VDD_SENSOR 1 bumps, 27 points

The drop was judged by sign-off's ``ir`` check alone on the routed top of
run 022, in a clone of the repository with ``build`` linked read-only:
``signoff run signoff/fbc_encoder.toml --only ir -j 4`` (before) and the
same with a scratch copy whose include names
``signoff/fbc_encoder_ports.bumps.toml`` (after).

==============  ==============================  ==============================
rail            release 1.0 bumps               lattice bumps
==============  ==============================  ==============================
``VDD``         1.4116%, 9.88 mV at u_lane_3    1.4941%, 10.5 mV at u_lane_3
``VSS``         1.8074%, 12.7 mV at u_sensor    1.8111%, 12.7 mV at u_sensor
``VDD_SENSOR``  0.101%                          0.101%
source points   621, 567 and 27                 360, 558 and 27
==============  ==============================  ==============================

Both are within the top's 2%. The before column equals run 022's
sign-off to the last digit. With the lane's 0.33% and 0.26% the sums are
1.82% and 2.07%, within 3%.

Sensor keep-out
---------------

``views/fbc_sensor_keepout.tcl`` defines ``fbc_sensor_keepout``, which
makes the hard placement blockage, the row cuts and the M1 to M5
obstructions from the placed instance's box and the 6 um halo.
``scripts/check_sensor_keepout.tcl`` takes the flow's blockage and
obstructions around ``u_sensor`` off a session copy, joins the 112 rows
that the flow cut, applies the file and compares:

::

   flow: keep-out (149.648 76.812) (185.648 106.812), obstructions on M1 M2 M3 M4 M5
   flow: 112 rows joined across the keep-out
   ok   blockages: 1 as the flow made them
   ok   obstructions: 5 as the flow made them
   ok   rows: 1124 as the flow made them

It passes on ``2_floorplan.odb``, ``3_place.odb``, ``6_final.odb`` and
``7_eco.odb``. The flow's later row cuts rename the row parts, so rows are
compared by origin, site count and orientation.

Reset to output delays
----------------------

``flow/handoff/reset_outputs.tcl`` times the routed block at one corner
under the timing model's conditions, with the hold exception of each reset
replaced by a minimum delay of 0, from the falling edge of the reset to
every output. ``rst_n`` reaches four outputs, all falling, and ``presetn``
none, as the RTL gates only ``rst_n`` into outputs:

=================  ==============  ==============  ==============
output             SS (ps)         TT (ps)         FF (ps)
=================  ==============  ==============  ==============
``m_axi_awvalid``  251.7 to 287.0  184.6 to 211.4  144.9 to 166.2
``m_axi_bready``   251.8 to 286.9  187.2 to 214.2  149.2 to 171.1
``m_axi_wvalid``   223.5 to 256.2  165.3 to 190.4  130.4 to 150.6
``s_axis_tready``  329.2 to 372.2  241.6 to 274.1  187.9 to 213.6
=================  ==============  ==============  ==============

``make handoff-notes HANDOFF_DIR=<scratch> NOTES_TOP_RUN=022
NOTES_LANE_RUN=022`` wrote ``reset_outputs.rst`` with the other tables in
76 s, and ``handoff-notes-check`` passed on all seven tables.

Checks on broken inputs
-----------------------

``scripts/check_negatives.sh`` with ``HANDOFF_DIR=build/handoff`` passed
in 102 s, with these new cases::

   ok   bumps_crossing       fails: FAIL .../bumps_crossing.toml differs from the lattice bumps of .../bumps_synthetic.odb
   ok   bumps_off_lattice    fails: FAIL VDD bump at (13.880, 13.880) is off the lattice
   ok   keepout_5um          fails: FAIL blockages: 1 of the flow's missing, 1 not the flow's
   ok   reset_table_none     fails: FAIL rst_n reaches no output
   ok   reset_presetn        fails: Error: reset_outputs.tcl, 73 reset_outputs: presetn reaches no output at SS
   ok   reset_spef_cut       fails: Error: reset_outputs.tcl, 6 read_checked_spef: 1 drivers only partly annotated by ...

``scripts/check_bumps.py`` on the real floorplan passes for the lattice
file and fails for release 1.0's file.

Not checked
-----------

- The lattice file has not been through a full sign-off run. Only the
  ``ir`` check read it, on release 1.0's routed top, not on the database of
  the ports ECO.
- The sensor's bump stays off the lattice, over its own grid. No lattice
  site lies over that grid, and moving it needs a change of the sensor's
  grid or a redistribution route from the package.
- The bump table of the integration notes still comes from release 1.0's
  file (``NOTES_BUMPS``), whose pad centres its generator takes as the
  middle of a pad's points. Under a lattice ``VDD`` pad that middle lies
  1.6 um west of the pad's centre.
- The keep-out file was applied only in this block's database, never in
  another flow, and the grid's hole over the sensor is not part of it.
- The reset delays start from an ideal edge at the pin. The SoC's driver
  and the wire to the pin add to them.
