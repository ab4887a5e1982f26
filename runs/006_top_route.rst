Top to GDS with balanced lanes
==============================

The top was taken from its synthesis of run 003 through floorplan,
placement, the clock tree, routing and the GDS, with the lanes' abstract and
timing views written from run 005's routed lane, and then through its first
full sign-off run.

Scan chains
-----------

The spine's flops are stitched after global placement into chain 8 (the
``clk`` flops) and chain 9 (the ``pclk`` flops), so no chain changes clock,
and neither ends on a synchronizer's first stage. After the tree both are
walked leaf by leaf as in the lane::

   scan_stitch: chain 8 holds 3832 flops in 88 stripes, scan_out inverted 0
   scan_stitch: chain 9 holds 363 flops in 24 stripes, scan_out inverted 1
   scan_reorder: chain 8 holds 3832 flops on 453 leaves, 452 steps between leaves
   scan_reorder: chain 9 holds 363 flops on 34 leaves, 33 steps between leaves

Clock tree
----------

The tree builder puts the four lanes and the 40 clock gates on one macro
tree and balances it against the registers with delay buffers, using each
lane's insertion delay from its Liberty view. A trial with the views of the
lane's tree stage showed the spine's registers about 150 ps after the
lanes' own (placement estimates, SS), because the builder estimates the
wire to a lane pin with its own model. After the tree, each lane's clock pin
now gets buffers until its arrival plus the mean of the view's minimum and
maximum clock tree path (210 and 275 ps at SS, mean 243 ps) meets the mean
arrival of the spine registers on its ports::

   macro_balance: u_lane_0 pin 248 ps + tree 243 ps against 255 registers at 537 ps, 1 buffers, pin now 292 ps
   macro_balance: u_lane_1 pin 199 ps + tree 243 ps against 255 registers at 522 ps, 3 buffers, pin now 289 ps
   macro_balance: u_lane_2 pin 236 ps + tree 243 ps against 255 registers at 529 ps, 2 buffers, pin now 301 ps
   macro_balance: u_lane_3 pin 213 ps + tree 243 ps against 255 registers at 538 ps, 3 buffers, pin now 305 ps

Hold repair after the tree inserted 1,469 buffers in the spine, and 239 more
at global routing. The worst endpoints before repair were shift steps
between leaves (-73 ps at ``u_queue_3.g_entry[0].stored_q[42]`` SI) and the
stream input registers, whose ports have no minimum input delay.

=====================================  ============================
figure, at global route                run 006
=====================================  ============================
instances                              18,877
hold buffers                           1,469 after the tree, 239 more
setup WNS / TNS (flow, SS)             +12.1 ps / 0
hold WNS (flow, FF)                    -0.5 ps
overflow                               0 on M1 to M7
=====================================  ============================

Routing
-------

Detailed routing took 53 minutes on eight threads and ended with no
violation. The flow's final report, with the SPEF read once, gave +27.7 ps of
setup and -18.8 ps of hold. The GDS merge stopped on the sensor's empty
cell, since the sensor comes as LEF and Liberty only, and was rerun with the
sensor allowed empty as the SRAMs are (``GDS_ALLOW_EMPTY``).

After the run, ``make top-bumps-check`` rebuilt the top's floorplan, since
the RTL had changed since the run's synthesis, and in doing so removed this
run's results from ``build/top``. The database, DEF, netlist and parasitics
that sign-off had written were kept, and the GDS was merged again from that
DEF (74.9 MB, as before). The target now reads the floorplan as it stands.

Sign-off
--------

``signoff run signoff/fbc_encoder.toml -j 4 --record`` on this run's
``6_final`` database, with the lane views of run 005, took 96 minutes, most
of it in the kit's DRC deck over 191 windows, which passes. It gives
``SIGNOFF FAIL``: 19 checks pass and ten fail (structure, crossings,
macros, routing, ir, lvs, slack, electrical, constrained, and levels, since
the lane's own run fails). Mutants catch 29 of 30 and 17 of 20 in control.
To read the failed items while the DRC ran, the failed checks were run again
with ``--only`` on the kept database, with ``answer_q`` listed under the
qualified crossing, which then passes.

=====================================  ============================
figure                                 sign-off, run 006
=====================================  ============================
setup slack at SS, clk / pclk          +37.3 / +221.2 ps
hold slack, func FF / scan_shift FF    -16.5 ps / -27.4 ps
router markers                         0
static drop, VDD / VSS / VDD_SENSOR    5.0% / 13.1% / 0.10%
power, all / spine cells / sensor      83.4 / 3.7 / 1.5 mW
DRC (kit deck)                         0 beyond the stock classes
bench, coverage, gatesim               pass
=====================================  ============================

The failed checks and their items::

   fail hold/func/FF: -0.016476 ns (at least 0), u_dealer.frame_base_q[0]$_DFF_P_/QN to u_config_sync.copy_tiles[1]$_DFF_P_/SI; 8 of 8871 endpoints miss
   fail hold/scan_shift/FF: -0.027367 ns (at least 0), scan_in[8] to u_lane_port_2.lane_in_data[23]$_DFF_P_/SI; 10 of 8824 endpoints miss
   fail opens: 1 of 15365 nets open: u_lane_0_clock_delay_net_02527 (u_apb_regs.staged_base[29]$_SDFFE_PN0P_/SI on V1 at 170.181 3.123 um does not reach u_lane_0_clock_delay_02529/Y)
   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_in[9]
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[9]
   fail lef/fbc_lane: 10 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

Most of them share one cause. Chain 9's first flop kept its place in the
reorder, so freeing its SI left the chain's head net without a load, and the
reorder removed the ``scan_in`` buffer and its net before tying the chain
back to it. The SI was left on a freed net, which a lane clock delay buffer
later took over in the database, so the layout has an open, ``scan_in[9]``
is unread, the SI is unconstrained, and the flat timing found the pin
without parasitics. The shift simulation of the routed top fails chain 9
alone. The reorder now keeps the head net (commit ``46f6540``), and applied
to this run's placement it leaves all ten chains passing the shift
simulation.

The hold misses are shift steps into flops behind clock gates whose leaf
buffer drives 50 fF, which repair judged on estimated wires, and the step
from ``scan_in[8]`` into chain 8's first flop. The lane's abstract in this
database differs from its final LEF in obstructions, since the top's
floorplan started from a synthesis that had read the placement-stage
abstract; a clean ``make signoff`` synthesizes the top after the lane's
views. The static drop is worst at the lanes' own supply nodes and far worse
on VSS than on VDD, with equal via counts from M7 to the lanes' M6 pins; its
cause was not found.

Flat timing
-----------

``make flat-timing`` read this run's netlist with run 005's lane in all four
places and sign-off's extracted parasitics of both, with the floating SI
named in ``FLAT_ALLOW_LOADS``:

==========  ======  ==========  ==========  ==========
mode        corner  setup WNS   hold WNS    hold ends
==========  ======  ==========  ==========  ==========
func        slow    +9.9 ps     +19.3 ps    0
func        fast    +224.3 ps   -16.5 ps    4
scan_shift  slow    +827.1 ps   -11.4 ps    1
scan_shift  fast    +954.1 ps   -16.5 ps    5
==========  ======  ==========  ==========  ==========

The worst setup path runs from ``m_axi_wready`` to a clock gate's enable.
Flat, the port budgets count from a mean clock arrival that includes the
lanes' registers, so that path is judged against a different reference than
at the top alone. Every path into or out of a lane has at least +209 ps of
setup. The lanes' registers sit 22 to 46 ps after the spine registers on
their ports, at the slow corner.

Not done here: the RTL change that keeps the four lane reset flops apart
(commit ``6d354d3``) came after this run's synthesis, so this netlist still
has one flop, ``u_lane_port_3.lane_rst_n``, driving all four lanes.
