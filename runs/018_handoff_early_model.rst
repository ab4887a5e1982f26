Hand-off model with earliest output times and port slews
=========================================================

Run 017 left two gaps in the timing model of ``fbc_encoder``: every arc to
an output held only the latest time, so a level above that read the model
alone took the latest output time for hold as well, and the output
transition tables held the driver's own slew, without what the route to
the port adds. This run closes both and makes the comparison with the
routed block judge them. It used the routed top of run 016 with the lane
release of run 014 and the flow's SPEF (``make handoff-model-compare`` into
a folder of its own; the other hand-off targets were not rerun).

What changed
------------

- Early model. ``make handoff-model`` now writes two libraries a corner,
  ``fbc_encoder_SS.lib`` with the latest times and
  ``fbc_encoder_SS_early.lib`` with the earliest, for a timer to read as
  its maximum and minimum library (``read_liberty -max`` and ``-min`` in
  OpenSTA). A second arc from the same clock pin in one library does not
  serve: a small test library with two ``rising_edge`` arcs of 100 and 50 ps
  and no condition gave 100 ps to both the earliest and the latest
  arrival in OpenSTA, and the same two arcs with ``when`` conditions gave
  50 and 100 ps. The early model is the same library with the delay
  tables of every clock to output arc moved to the earliest arrival at
  the port load (the path with the least hold slack, measured without
  derates as the latest is), and of every combinational arc moved to the
  earliest delay from its input.
- Where the SDC asks no hold, nothing is timed early, and the early model
  keeps the latest value: the ten ``scan_out`` ports (a hold false path in
  ``func``) and the eight combinational arcs from ``rst_n``. Any other
  port or input without an earliest path stops the model.
- Port slew. The transition tables of every clock to output arc are moved
  to the latest slew measured at the port, in both libraries.
- Comparison. The port tables gain the latest slew at each output, and the
  comparison now judges the earliest arrival and the slew as well as the
  slacks and the latest arrival, with the same 10 ps tolerance. The model
  side reads the early library as its minimum library.

Results
-------

================================================  ====================  ====================  ====================
run 016                                           SS                    TT                    FF
================================================  ====================  ====================  ====================
values compared (run 017)                         573                   573                   573
values compared                                   1,005                 1,005                 1,005
earliest arrival, worst difference (run 017)      +162.1 ps             +118.7 ps             +93.1 ps
earliest arrival, worst difference                -0.01 ps              +0.00 ps              +0.00 ps
latest slew, worst difference                     +0.00 ps              +0.00 ps              +0.00 ps
latest arrival, worst difference                  -3.03 ps              -2.73 ps              -3.35 ps
port of the worst difference of all               ``apb_prdata[12]``    ``m_axi_bready``      ``m_axi_bready``
earliest clock to output, furthest from latest    -432.5 ps             -302.0 ps             -229.7 ps
port of that arc                                  ``apb_prdata[17]``    ``apb_prdata[29]``    ``apb_prdata[29]``
combinational arc moved furthest                  -217.1 ps             -147.0 ps             -107.7 ps
slew moved furthest, ``m_axi_awprot[0]``          +366.6 ps             +371.0 ps             +373.2 ps
================================================  ====================  ====================  ====================

A difference is the model's figure less the block's. The earliest and
latest clock to output times at ``apb_prdata`` lie up to 432.5 ps apart at
SS; the two paths behind them were not read. The model compare passes at all three corners (exit 0). The
first try of the early values as a second arc in the same library changed
nothing in the comparison (+162.1 ps at SS, as before), which is how the
merge of unconditioned arcs was found. With the clock to output arcs alone
moved, ``apb_pslverr`` came 10.46 ps late at SS, over the tolerance,
because its earliest path runs from ``apb_psel`` through a combinational
arc; the combinational arcs were moved for that.

The project's negative tests gain two stand-in cases (an earliest arrival
20 ps early and a slew 15 ps slow, each failing the comparison with its
figure), and the case with the real model reads the early library too.
``scripts/check_negatives.sh`` with this run's folder passed.

What the model still leaves out
-------------------------------

- Scan shift, the paths inside (the crossings between ``clk`` and ``pclk``
  among them), and the resets' paths to outputs, as run 017 lists.
- Loads far from 4 fF: the delay and slew tables keep the driver's slope
  and are moved to agree at the port load, so at other loads they hold
  the driver's behaviour around the measured point.
- The early model's slews are the latest slews.
