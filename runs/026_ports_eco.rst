Ports ECO: buffers beside the pins
==================================

Release 1.0 left some port buffers far from their pins. ``m_axi_awprot[0]``
hangs on 386.7 um of wire after its buffer and leaves the block with a
403 ps edge at SS into the 4 fF load. Run 026 measures every port of the
routed top of release 1.0, mends the ports that miss the targets by an ECO
on that database (``flow/top/port_eco.tcl``, ``make top-ports-gds``) and
judges the result with its own configuration,
``signoff/fbc_encoder_ports.toml``. The run used the databases in the
working build of ``d0c82db``: release 1.0's routed top as the hold ECO
passes it through (``7_eco.odb``, md5 ``21a856f9...``, that of run 022), its
lane release, eight threads for the ECO and four for sign-off.

Targets
-------

Every output is driven by a buffer within 15 um of routed wire of its pin,
with a transition of at most 80 ps at SS into 4 fF. Every input's first
cell is within 15 um of routed wire of its pin. ``scripts/port_wires.py``
measures the routed wire of each port's net from the database and joins
the output transitions that ``scripts/port_slews.tcl`` reads at SS, TT and
FF in sign-off's functional conditions. A constant output is driven by its
own tie cell within 15 um and has no transition to judge. The inputs in
``flow/top/port_exempt.txt`` are exempt: the two clock roots, whose buffers
the tree builder placed to balance the lanes and which the ECO keeps
frozen, and the 16 inputs that the interface leaves unread, which have no
cell.

Release 1.0
-----------

On release 1.0 the measurement fails on 105 ports, which is the check seen
failing on a real input (``make top-ports-before``, the flow's SPEF)::

   port_wires: 203 inputs, 258 outputs
   port_wires: longest input wire 163.9 um, longest output wire 386.7 um, slowest output 403.2 ps at SS

338 of 461 ports met the wire target, and 46 outputs were slower than
80 ps at SS, all of the AXI write address channel and a few APB outputs.
The longest wires:

================  =========  ========  =====================  ==========
port              direction  wire um   cell                   SS edge ps
================  =========  ========  =====================  ==========
m_axi_awprot[0]   output     386.7     BUFx12f_ASAP7_75t_L    403.2
scan_in[6]        input      163.9     BUFx2_ASAP7_75t_R      --
scan_in[7]        input      161.0     BUFx2_ASAP7_75t_R      --
m_axi_awid[0]     output     117.1     BUFx2_ASAP7_75t_R      251.7
m_axi_bresp[1]    input      112.4     BUFx2_ASAP7_75t_R      --
m_axi_awaddr[32]  output     112.3     BUFx2_ASAP7_75t_R      282.2
================  =========  ========  =====================  ==========

Cause
-----

The flow inserts the port buffers (``buffer_ports``) at the start of global
placement, and the placer then places them like any other cell, by wire
length and timing, so that a port buffer settles between its pin and its
logic. Timing repair later resizes them and adds buffers of its own on the
same nets. Nothing holds a port buffer at its pin. In addition, the AXI
write address and response pins stand on the notch's lower edge, in the
1.08 um strip between lane 3 (top at y = 182.52 um) and the die's edge
(y = 183.6 um), where no row lies. The nearest rows are those of the spine
north of y = 185.22 um and west of x = 223.5 um, so 42 of these ports have
no row within 15 um of their pin (15.2 to 38.3 um, measured from the pin to
the nearest row), and no buffer placement can meet the wire target there.
The fix in the flow, left to the next full implementation, is to place the
port buffers beside their pins after global placement and hold them there,
and to keep pins off the edges over the lanes.

The ECO
-------

``flow/top/port_eco.tcl`` reads the list of misses that the measurement of
release 1.0 writes. For each missing port it puts a ``BUFx4_ASAP7_75t_L`` at
the row point nearest the pin. The port keeps its net, and the cells that
were on it move to a new inner net. A tie cell of a constant output is
moved there instead. Only the new and moved cells are legalized (every
other cell is locked), and the nets whose pins changed are routed again
with those of their neighbours in the row. Fill and supply connections
follow. An input whose pin has no row within 15 um keeps its first cell,
because a buffer at the nearest row misses the target too and only adds its
delay: on an estimate from placement, ``m_axi_awready`` lost 39 ps of setup
with one.

==========================  ===========================================
figure                      run 026
==========================  ===========================================
ports listed                105
buffers added               89 (36 inputs, 53 outputs)
tie cells moved             13
inputs left as they were    3: ``m_axi_awready``, ``m_axi_bresp[1]``,
                            ``m_axi_bvalid`` (no row within 32.5 to 38.3 um)
largest legalization move   2.8 um
nets routed again           227, with those of 20 neighbouring cells
detailed route              25.8 min in two attempts, 0 markers
==========================  ===========================================

Like the hold ECO's (run 024), the route opened ``clk`` and ``pclk`` at
their pins in its first attempt; the stage's port check found them, and
the second attempt routed them to their pins.

Attempts
--------

- Legalization from the core point nearest each pin: the buffers of the
  pins above lane 3 went up to 71 um away, to the spine column.
- Placement at the row point nearest each pin, every missing input
  buffered (``BUFx4_ASAP7_75t_R``): the largest move was 2.8 um, but the
  buffer on ``m_axi_awready``, 32 um from its pin, cost its path 39 ps of
  setup on the estimate. The inputs out of reach were then left alone and
  the buffers became LVT.
- That ECO routed clean, but sign-off failed ``slack``: six nets to the
  pins above lane 3 had been sent round lane 3 by the global route (about
  440 um each), and ``m_axi_awcache[2]`` missed setup by 310 ps at SS
  with a 1.66 ns edge. Release 1.0's ``m_axi_awprot[0]`` had gone the same
  way. At the flow's layer adjustment of 0.25 the global route counts too
  few tracks in the strip above lane 3. The ECO's global route now takes no
  adjustment, and those nets run 27 to 40 um through the strip.

Result
------

``make top-ports-check`` on the ECO database, with sign-off's parasitics of
the ECO::

   port_wires: longest input wire 137.6 um, longest output wire 40.3 um, slowest output 64.5 ps at SS
   port_wires: fail, 49 ports miss the targets

Every output now switches within 64.5 ps at SS (``m_axi_bready``), against
403.2 ps before, so the transition target is met. 394 of 461 ports meet the
wire target (338 before), and 18 are exempt. The 49 that miss it all stand
above lane 3: the 42 with no row within 15 um (15.6 to 40.3 um of wire),
and ``m_axi_awaddr[20]`` to ``[26]``, whose nearest rows lie 11.8 to 14.7 um
from their pins but whose buffers stand at 15.6 to 18.6 um of wire, since
the rows nearest the corner are taken by the other buffers of that edge.
These stay in ``signoff/pending`` under ``top-ports-check``.

The longest port wires after the ECO:

===============  =========  ========  =====================  ==========
port             direction  wire um   cell                   SS edge ps
===============  =========  ========  =====================  ==========
clk              input      137.6     BUFx12_ASAP7_75t_L     --
m_axi_bresp[1]   input      112.4     BUFx2_ASAP7_75t_R      --
pclk             input      74.9      BUFx12_ASAP7_75t_L     --
m_axi_bvalid     input      71.4      BUFx2_ASAP7_75t_R      --
m_axi_bready     output     40.3      BUFx4_ASAP7_75t_L      64.5
m_axi_awready    input      38.4      BUFx2_ASAP7_75t_L      --
m_axi_awvalid    output     37.9      BUFx4_ASAP7_75t_L      54.5
===============  =========  ========  =====================  ==========

Sign-off
--------

``signoff run signoff/fbc_encoder_ports.toml -j 4 --record`` on the ECO
database ended with SIGNOFF PASS (30 passed; not applicable: antenna,
rebuilt, faults, record), in 44 minutes, DRC included. Its ``[frozen]``
check passed ports, logic, clock tree, pins, pin order and outline
against release 1.0's routed top.

=========================  ================  ================
figure                     release 1.0       ports ECO
                           (run 022)         (run 026)
=========================  ================  ================
setup, func SS             +25.6 ps          +26.2 ps
setup, func TT / FF        +167.1 / +244.8   +166.2 / +241.2
hold, SS / TT / FF         +22.9 / +10.5 /   +21.5 / +10.4 /
                           +2.0 ps           +1.9 ps
static drop, VDD / VSS     1.41% / 1.81%     1.49% / 1.81%
cells added / moved        --                89 / 13
nets rerouted (sign-off)   --                441
power (workload, TT)       83.6 mW           83.6 mW
=========================  ================  ================

The drop of ``VDD`` rises with the bumps on the SoC's lattice (run 027),
not with the ECO. Sign-off counts 441 nets routed again against the
stage's 227, because the router also moves wires of nets that it was not
asked to route (run 024). The project scripts on the ECO database all
passed except the ports check above: flat timing (func setup +35.1 ps at
slow, hold +1.9 ps at fast; scan_shift hold +1.9 ps; every unconstrained
endpoint listed), the scan shift of all ten chains, the SLVT share, the
bump check against the floorplan and the IR sum (VDD 1.826%, VSS 2.066%,
VDD_SENSOR 0.101%).

Once the record was written, ``signoff run signoff/fbc_encoder_ports.toml
-j 4 --release`` on the same database gave SIGNOFF PASS (31 passed; not
applicable: antenna, rebuilt, faults), the record's 16 items included. It
was run on the working build, so it does not stand for release 1.1's clean
run.

Hand-off
--------

``make handoff NOTES_TOP_RUN=026 NOTES_LANE_RUN=022`` built every view from
the ECO's database and sign-off's parasitics of it, and its notes check
passes once the regenerated tables were committed. The timing model is
within 2.64 ps of the routed block at 4 fF at every corner (1,005 values a
corner, ``m_axi_bready``), against 3.35 ps in release 1.0. The new sweep
of loads and input edges:

=====  =================  =================  =================
load   SS (ps)            TT (ps)            FF (ps)
=====  =================  =================  =================
1 fF   +6.93 (slew)       +7.11              +7.38
2 fF   +4.58 (slew)       +4.70              +4.81
4 fF   -1.60 (arrival)    -2.32              -2.64
8 fF   -10.29 (slew)      -10.89             -11.21
16 fF  -28.86 (slew)      -31.28             -32.49
=====  =================  =================  =================

The model holds the 10 ps tolerance from 1 to 4 fF, and for input edges up
to 20 ps, at every corner.

Not checked
-----------

The ECO was run on the working build, not in a clean ``make signoff``; the
clean run of release 1.1 is still to be made. Hold and setup on the ECO's
own estimate are the same before and after the edit, and the estimate is
not sign-off's figure. The hand-off model's accuracy over a range of loads
is recorded with the hand-off views.
