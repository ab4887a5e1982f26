Top hold ECO
============

The hold ECO stage (``flow/top/hold_eco.tcl``) reads a routed top with
sign-off's parasitics at every corner and both modes' constraints as
sign-off reads them, repairs hold with delay buffers for a margin of 10 ps
at all six scenes at once, places only the new cells, destroys the wires of
their nets and of every cell within 0.5 um in the same row, and routes them
again. It then refills, extracts, times every scene and writes the
database, DEF, netlist and a report. ``make signoff`` runs it after
``top-final``, and sign-off reads its database.

Before repair, its own timing agreed with sign-off's within 2.4 ps, on the
pessimistic side. The difference is in paths from input ports, whose
budgets it counts from one reference register for every corner.

===========  =================  ==================  ==========================
start        cells added        nets routed again   detailed route
===========  =================  ==================  ==========================
run 006      126 BUFx2          126 cells' nets     532 then 417 markers in
                                                    two iterations of 30 min
                                                    (4 threads), then DRT-1231
run 006      126 BUFx2          698 (neighbours)    stopped at 80% of the first
                                                    iteration, memory
run 012      277 BUFx2          1,237 (361          1,551 markers (21 min, 8
                                neighbours)         threads), 467, then
                                                    DRT-1231 and 2,004 after
                                                    the restart
===========  =================  ==================  ==========================

The markers of run 012's first attempt after its first iteration were
M1 and M2 spacing (162 and 266), with a few shorts:

::

   Viol/Layer          M1     M2     M3     V3     M4
   Metal Spacing      162    266      4      0      0
   Short                0      5      0      0      1

::

   [ERROR DRT-1231] Pin u_config_sync.transfer_q\[53\]$_SDFF_PN0_/SE does not have access point
   hold_eco: u_config_sync.transfer_q\[53\]$_SDFF_PN0_/SE has no access point, scan_en_tree_0_86_net is routed again

No attempt gave a clean route in this session, so the stage has no
usable figures after routing and sign-off has not timed its output. An iteration
on this top costs about as much as the first routing of the whole top, and
the markers sit beside the new cells, where old routes to the neighbours'
pins cross the sites the buffers took. The next attempts are to route
every net again from the kept guides, and to remove the causes before the
route: the SDC now times the chain inputs for hold in the flow, and the
input ports' budgets can be judged at each corner in its own session.

Later in the session the restarted route on run 012 ended after its 64
iterations with 452 markers (97.5 minutes in all), and the stage wrote its
database. 434 of the markers are between rerouted clock nets and the
supply rails on M2:

::

   violation type: Metal Spacing
   	srcs: net:VDD net:delaynet_57_clk
   	bbox = (169.2940, 31.5540) - (169.3310, 31.5810) on Layer M2

The neighbours whose nets were routed again included clock buffers, so
the tree's own nets were torn up, came back outside their rule, and moved
the clock: hold after the stage read worse than before (func at FF -6.4 to
-13.2 ps, scan_shift at typical -12.3 to -5.8 ps). Clock nets are now left
as they are; this was not run again.
