Hand-off timing model of the top
================================

The timing model of ``fbc_encoder`` is written by ``make handoff-model`` from
the routed top, one OpenROAD session a corner, with the kit's libraries of
that corner (the sequential ones with the clock gate's condition taken off
its CLK to GCLK arcs), the lane views and the sensor view of the corner,
the extracted SPEF and the functional SDC. The SDC runs with
``SIGNOFF_MODE=func``, so the test controls are held at 0, and with
``TOP_VIEWS`` set, so that no port has a driving cell. The clocks are
propagated from a source latency of 0, so every arc carries the insertion
delay. The libraries are ``fbc_encoder_SS``, ``fbc_encoder_TT`` and
``fbc_encoder_FF``.

This run used the routed top of run 012 with sign-off's SPEF of each
corner (the three files equal the flow's ``6_final.spef`` but for the date line) and the lane
release that now stands in ``build/lane_release`` (run 011). Run 012 was
routed against the lane release of run 005. The lane's ports did not
change between the two.

``make handoff-model-compare`` checks the model against the block at the
ports. The block is timed from its database, SPEF and the same SDC. The
model is timed in a wrapper of one ``fbc_encoder`` instance, with every port
constraint moved to the wrapper's ports. A budget that counts from a
reference register inside the block becomes a number there, the register's
clock arrival at that corner, latest for a ``-max`` delay and earliest for a
``-min`` delay. The table holds the worst setup and hold slack from every
input and the latest and earliest arrival at every output. The comparison
fails when a setup slack, hold slack or latest arrival differs by more than
10 ps, which is the hold uncertainty of both clocks.

Causes and fixes
----------------

The first model was up to 39 ps optimistic at the inputs and 16 ps late at
the outputs at SS.

``write_timing_model`` takes the derates off while it measures, so its setup
and hold values at the inputs lacked the 5% of on-chip variation on the
data path and on the capture clock, which is about 35 ps at SS for a
500 ps capture latency. Each input check is now measured again with the
derates in place, by the tool's own sum (data delay from the port, less the
capture latency, plus the register's setup, and the reverse for hold), and
written into the model. The clock to output arcs stay nominal, since the
level above derates them as cell delays.

Every output arrived 13 to 16 ps late in the model. The SDC times the block
while it finds the mean clock arrival, and the nets keep the reduced models
with the 4 fF output loads from then on. The tool then takes the loads off,
but adds them again through the output driver's table, so the load was
counted twice. The SPEF is now read again after the SDC.

=========================================================  ===========================  ===============================
SS, run 012                                                first model                  model
=========================================================  ===========================  ===============================
setup slack, worst difference (``s_axis_*``, ``m_axi_*``)  +39.5 ps (``s_axis_tuser``)  +0.38 ps (``apb_paddr[7]``)
hold slack, worst difference                               +37.5 ps (``s_axis_tdata``)  -0.01 ps (``s_axis_tdata[43]``)
latest output arrival, worst difference                    +16.3 ps (``scan_out``)      -5.78 ps (``m_axi_awprot[0]``)
=========================================================  ===========================  ===============================

A difference is the model's figure less the block's.

Results
-------

::

   corner FF: 573 values compared, tolerance 10.0 ps
     quantity          block      model  difference  port
     setup_slack      596.48     596.86       +0.38  apb_paddr[10]
     hold_slack         7.73       7.72       -0.01  s_axis_tdata[18]
     arrival_max      446.28     437.77       -8.51  m_axi_awprot[0]
     arrival_min      153.14     225.25      +72.11  apb_prdata[18]
     not judged   presetn setup_slack +12.62 ps
     not judged   rst_n setup_slack +338.51 ps
   ok   FF worst arrival_max difference -8.51 ps at m_axi_awprot[0]

======  ===============  ========================  ===================  ===============================
corner  values compared  worst difference          port                 earliest arrival, not judged
======  ===============  ========================  ===================  ===============================
SS      573              -5.78 ps, latest arrival  ``m_axi_awprot[0]``  +120.5 ps at ``apb_prdata[18]``
TT      573              -7.24 ps, latest arrival  ``m_axi_awprot[0]``  +88.5 ps at ``apb_prdata[18]``
FF      573              -8.51 ps, latest arrival  ``m_axi_awprot[0]``  +72.1 ps at ``apb_prdata[18]``
======  ===============  ========================  ===================  ===============================

Setup and hold slack at the inputs agree within 0.4 ps at every corner.
The latest arrival at ``m_axi_awprot[0]`` comes early in the model because
the port hangs on a long wire (23 fF and 59 ps after its ``BUFx2`` at SS),
and the tool builds the arc's load table from the driver's own table,
which does not follow the wire.

A SS model with the clock to ``m_axi_wdata[5]`` arc made 10% slower fails the
comparison by +62.8 ps at that port.

The same targets ran on the routed top of run 015 (with the lane release
of run 011), with the SDC's driver left out under ``TOP_VIEWS``: 573
values a corner, worst differences of -4.62, -5.65 and -6.71 ps at SS, TT
and FF, each the latest arrival at ``m_axi_awprot[0]``, and every SDC of
both levels read back with the slacks it was written with (func setup
+25.1 ps and hold +15.5 ps at SS). Without that guard in the SDC, the
wrapper's constraints name the driving cell, whose library the model's
session does not read, and the comparison stops (``Error 453``).

What the model leaves out
-------------------------

- Scan shift. The model is of ``func``, with ``scan_en`` and ``scan_mode`` held
  at 0, and has no arcs from either. Shift is timed only on the netlist with
  the ``scan_shift`` SDC.
- Every path inside, among them the crossings between ``clk`` and ``pclk`` with
  their bounds, the paths into and out of the lanes and the sensor, and the
  internal clock gating. The clock gates appear only in the insertion delays
  at the ports.
- The earliest output arrival. An arc holds one clock to output value, the
  latest, so data can leave the block earlier than the model says, by up to
  120 ps at ``apb_prdata`` (a combinational read path from ``apb_paddr``) and
  11 to 26 ps at the registered AXI and stream outputs at SS (up to 13 ps
  at FF). Hold at the level above must be judged on the netlist with the
  SPEF, not on the model.
- The resets' paths to outputs. ``rst_n`` reaches ``s_axis_tready``,
  ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` under ``set_max_delay``,
  where ``write_timing_model`` builds no input to output arc, and ``presetn``
  reaches gates under its bound in the same way. The two ports are reported
  and not judged (+546 ps and +24 ps at SS).
- On-chip variation at the outputs, which the level above must apply to
  the instance as a cell delay derate. The input checks carry the block's
  own variation.
- Input slew. The input checks are single values at an ideal input edge,
  since the model is written without port drivers.

The clock pins' ``min_clock_tree_path`` values come out above the
``max_clock_tree_path`` values (374 and 363 ps for a rising ``clk`` at SS).
They are written as the tool gives them.

Not checked
-----------

The model has not been written from the release database
(``build/top/eco/7_eco.odb``) or with the flow's own ``6_final.spef``, and no
tool other than OpenSTA has read it. The three SPEF files of run 012 are
equal, so the corners differ here only by their libraries.

Clock to output arcs at the port load
-------------------------------------

On the routed top of run 016 the comparison failed at every corner on the
latest arrival at ``m_axi_awprot[0]``:

::

   FAIL SS arrival_max differs by -26.74 ps at m_axi_awprot[0], over 10.0 ps
   FAIL TT arrival_max differs by -26.97 ps at m_axi_awprot[0], over 10.0 ps
   FAIL FF arrival_max differs by -27.14 ps at m_axi_awprot[0], over 10.0 ps

In run 016 the port is driven by ``output304`` (``BUFx12f_ASAP7_75t_L``)
through a resistive route of 30.9 fF. At SS, without derates, the
arrival at the driver moves by 0.7 ps between a port load of 0 and 8 fF,
while the arrival at the port moves by 54.5 ps. The route alone adds
about 6.8 ps a femtofarad at its far end:

=====================  =============  ===========  ============  =========
port load              driver output  route delay  port arrival  port slew
=====================  =============  ===========  ============  =========
0 fF                   593.40 ps      101.23 ps    694.63 ps     318 ps
4 fF (the SDC's load)  593.80 ps      128.11 ps    721.91 ps     403 ps
8 fF                   594.12 ps      154.98 ps    749.10 ps     488 ps
=====================  =============  ===========  ============  =========

``write_timing_model`` times each output with the port's load taken off
(694.63 ps here), writes the route into the pin's capacitance and adds
the load back only through the driver's own table. At the load the arc
sees in the level above (30.9 fF plus 4 fF), the table gave 696.45 ps. The
4 fF at the end of the route was missing, about 25.5 ps nominal or
26.7 ps with the 5% late derate. The route was shorter in run 015 (-4.6
to -6.7 ps at the same port).

``timing_model.tcl`` now measures every latest clock to output arrival again
after the model is written. The derates are taken off, since the arcs are
nominal and the level above derates them as cell delays, and the SPEF is
read again because the tool leaves the nets reduced without the port load.
A bound that ignores clock latency (the ``scan_out`` ports) leaves the latency
out of its data arrival, so the path's arrival with latency is taken. The
``cell_rise`` and ``cell_fall`` tables of each arc are then shifted so that
they give this arrival at the load the arc sees (the pin's capacitance
plus the SDC's load). The session fails if an arc has no measured arrival
or a measurement has no arc. All 442 tables of the 221 arcs are
shifted. The largest shifts are at ``m_axi_awprot[0]`` (fall, +25.6 ps at SS
on run 016 and +4.9 ps on run 015).

===========  =======================================  =============================
run, corner  latest arrival, worst difference before  after
===========  =======================================  =============================
015 SS       -4.62 ps (``m_axi_awprot[0]``)           -3.23 ps (``apb_prdata[15]``)
015 TT       -5.65 ps (``m_axi_awprot[0]``)           -2.91 ps (``m_axi_bready``)
015 FF       -6.71 ps (``m_axi_awprot[0]``)           -3.62 ps (``m_axi_bready``)
016 SS       -26.74 ps (``m_axi_awprot[0]``)          -3.03 ps (``apb_prdata[12]``)
016 TT       -26.97 ps (``m_axi_awprot[0]``)          -2.73 ps (``m_axi_bready``)
016 FF       -27.14 ps (``m_axi_awprot[0]``)          -3.35 ps (``m_axi_bready``)
===========  =======================================  =============================

Every run and corner passes, with 573 values compared. The setup and hold
slacks at the inputs are unchanged and agree within 0.52 ps.
``m_axi_awprot[0]`` now agrees to 0.00 ps at every corner of both runs. The
differences that remain are at ports whose latest path starts at an input
port (``apb_paddr`` through the combinational arcs, and ``rst_n`` at
``m_axi_bready``), so the clock to output arcs do not set them. The SS model
with the clock to ``m_axi_wdata[5]`` arc made 10% slower still fails the
comparison, by +61.88 ps on run 016 and +61.82 ps on run 015.

What the correction does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Loads other than the SDC's. The shifted tables keep the driver's slope
  (about 0.5 ps a femtofarad at ``m_axi_awprot[0]``), while the block's route
  adds 6.8 ps a femtofarad. At 8 fF the model would be about 25 ps early at
  that port. The level above must load the ports with about 4 fF, or the
  model must be written again with its own loads.
- The output slew. The transition tables are the driver's and give 42 ps
  at ``m_axi_awprot[0]`` where the block gives 403 ps at SS, so a receiver in
  the level above is timed with too fast an edge.
- The earliest arrival. The arc holds the latest value, and the shift
  raises it. The model's earliest arrival at every registered output is
  now later than the block's, by 15.5 to 122 ps at SS and 7.6 to 63 ps at
  FF on run 016 (``apb_prdata`` and ``apb_pslverr`` excluded, their earliest
  paths are combinational). The model must not be used for hold at the
  level above.
- The combinational ``apb_paddr`` to ``apb_prdata`` and ``apb_pslverr`` arcs,
  which are left as the tool writes them.

Whole hand-off
--------------

``make handoff`` ran end to end on the routed top of run 016 and the lane
release of run 014 in 16 minutes, with exit 0: the GDS check, the abstract
with both read-backs, the models of three corners and their comparison
(worst -3.03, -2.73 and -3.35 ps at SS, TT and FF), the netlists with the
four SDCs read back, the lane's views and budget SDCs, the sensor's views,
the picture, and the integration notes' tables, which equal the committed
ones. The folder holds 366 MB.
