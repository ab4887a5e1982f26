Hold ECO at a 2 ps margin, routed to the end
============================================

Run 019's case b was cut off in its detailed route. Run 023 repeats it on
the routed top of run 022 (byte for byte that of run 016's flow) after
release 1.0 was made, in a scratch folder outside the repository: a clone
of ``d4ae3ba`` whose two top SDCs raise the hold uncertainty of ``clk``
from 10 to 14 ps, the lane release of run 022, ``ECO_HOLD_MARGIN=2``,
``flow/top/hold_eco.tcl`` as committed, eight threads. The flow's files
were not changed.

What the stage printed
----------------------

::

   hold_eco: worst hold and setup before repair (ps) ... func_fast {-2.0 242.4} ... scan_shift_fast {-2.0 962.7}
   [INFO RSZ-0046] Found 13 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   hold_eco: 57 nets routed again, with those of 14 neighbouring cells
   Number of violations = 581, 430, 424, 16, 0      (detailed route, iterations 0 to 4)
   detailed route     20.2 min
   drc markers        0

So the repair of run 019's case b routes clean: 11 buffers, 57 nets, 0
markers in 20 minutes, where the 10 ps margin (case a) repaired 4,541
endpoints and did not converge.

The stage's timing after the route is not valid
-----------------------------------------------

The stage reported hold after the route 17 to 22 ps worse than before it
at every corner (func fast -2.0 to -19.2 ps, slow +18.9 to -3.4 ps) and
setup 5 to 6 ps better. Its own extraction after the route printed::

   [WARNING RCX-0114] Net 9972 clk does not start from an iterm or a bterm.
   [WARNING RCX-0114] Net 10734 pclk does not start from an iterm or a bterm.

A timing run in sta on both netlists at FF (``func``, the raised
uncertainty) shows the effect at the worst endpoint after the ECO,
``u_write_master.outstanding_q[0]`` (SI):

==================================  =============  ============
figure                              before (flow   after (ECO's
                                    SPEF)          extraction)
==================================  =============  ============
``clk`` port net load               19.11 fF       2.78 fF
``clk (in)`` delay                  10.69 ps       2.64 ps
launch clock at the lane-port flop  299.70 ps      261.91 ps
capture clock at the endpoint       328.42 ps      315.42 ps
hold slack                          +5.62 ps       -19.16 ps
==================================  =============  ============

The data path is equal to the hundredth of a picosecond; only the clock
arrivals moved. The ``clk`` port net has two loads: ``delaybuf_46_clk``
near the port, at the head of the register tree's delay chain, and
``clkbuf_0_clk`` at (145.8, 115.3) um, the root of the other branch, which
clocks the launching lane-port flop. With most of the net's wire missing
from the extraction, that flop is clocked 38 ps earlier and the endpoint
13 ps earlier. The
``pclk`` group moved in the same way with its slack unchanged (+7.14 ps
before and after, arrival and requirement both 11.2 ps earlier). The
post-route figures of the stage are therefore an extraction artefact of
the port clock nets, and hold after this ECO is not known. The flow's own
final report on the database before the ECO printed no RCX-0114.

What it decides
---------------

- The margin of 2 ps routes clean where 10 ps did not. ``TOP_ECO_MARGIN``
  stays at 10 ps in release 1.0, because the result of the 2 ps run has
  not been judged by sign-off.
- The stage's post-route extraction must be mended before its own
  figures can judge a repair: the clock port nets lose their wire
  (RCX-0114). Until then an ECO database can only be judged by sign-off's
  extraction (``signoff/fbc_encoder_eco.toml``), which ``make signoff``
  runs whenever the stage repairs something.
- The stage's report prints the ``scan_shift`` rows twice.

Not checked
-----------

Sign-off (timing on its own extraction, DRC, LVS, [frozen]) on the ECO
database; whether the ECO's route changed the ``clk`` and ``pclk`` wires
or the extraction alone fails on them; the nominal 10 ps uncertainty
after the ECO.
