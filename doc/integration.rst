Integration notes
=================

Richford-FBC is delivered to the SoC as one hardened block, ``fbc_encoder``.
It takes pixel tiles on a 128-bit AXI4-Stream slave, writes each compressed
tile as one 16-beat burst on a 128-bit AXI4 write master to the memory
controller, and is configured over APB. Inside are four hardened encoder
lanes (``fbc_lane``, each with five SRAMs of the kit's fakeram7 set), the
spine logic and the thermal and voltage sensor (``fbc_sensor``), which the
analog team delivers. The outline is an L. The upper-right notch belongs to
the memory controller's write-queue partition.

Release 2.0 implements the top again with the lane of release 1.1. Right
after global placement the flow places every port's own cell (its input
buffer, its output buffer, or the tie cell of a constant output) beside its
pin and holds it there through timing repair, the clock tree, hold repair
and routing. Most of the AXI write-address pins, which stood on the notch's
south edge over ``u_lane_3``, have moved to the notch's west edge, where
rows lie beside every pin, and the other AXI pins have new positions. The
views come from the routed top after its hold ECO,
``build/top/eco/7_eco.odb``, the database that the top's sign-off judges.

Release 1.1 placed the port buffers with an ECO on the routed top of
release 1.0 and kept release 1.0's pins. That ECO is built from release
1.1's own commit (``54c71cd``) with ``make signoff``.

Figures that follow the layout (coordinates, bumps, clock insertion, reset delays, static
drop and chain lengths) come from generated tables, each of which names the
run it was taken from. ``make handoff`` builds the views and regenerates
these tables from the release run's databases.

Outline
-------

The die is a rectangle whose upper-right third in width and in height, the
notch, is cut away. The block has no rows, cells, routing, pins or power in
the notch, and every hand-off view leaves it empty, so that the write-queue
partition can be placed there with its own edges against the notch's west
and south edges.

.. include:: generated/outline.rst

The lanes stand as two mirrored pairs in the lower two thirds, with the
spine between the pairs. The sensor sits in the middle of the spine,
between the four lanes' inner corners. Its keep-out holds no cells, and
the block routes no signal on M1 to M5 and runs no core strap over the
sensor or its keep-out.

Signals are routed on M1 to M7, and M8 and M9 carry only power. Nothing of
the block lies above M9. The abstract obstructs every layer from M1 to M9
over the whole L, so the SoC routes nothing across the block.

Pins
----

Pixel input enters on the west edge of the upper-left leg, next to the
input register. The AXI4 write master sits at the notch's inside corner.
Every port's cell must stand within 15 um of routed wire of its pin, and
the notch's south edge runs over ``u_lane_3``, which leaves rows near that
edge only at the corner. Only ``m_axi_awready``, ``m_axi_bvalid``,
``m_axi_bready``, ``m_axi_awvalid``, ``m_axi_bresp`` and ``m_axi_bid``
therefore stand on that edge, within 5 um of the corner. The rest of the AW
channel and then the W channel go up the notch's west edge from the corner,
beside the rows of the upper-left leg. APB, the clocks, the resets and the
test pins come in on the south edge under the spine, with the clocks in the
middle, where the clock tree starts. Pins on a vertical edge are on M4,
pins on a horizontal edge on M5.

.. include:: generated/pins.rst

Pins moved in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The SoC's routing to the AXI write master changes with release 2.0. The
table below lists every pin whose edge, layer or position differs from
release 1.1's pin table.

.. include:: generated/moved_pins.rst

Supplies and bumps
------------------

==============  ======================================================================
net             use
==============  ======================================================================
``VDD``         core supply, every cell, SRAM and lane
``VSS``         ground, shared by the core and the sensor
``VDD_SENSOR``  sensor supply, at core voltage, from its own bump
==============  ======================================================================

The block's supply pins are its M9 straps under the bumps. The straps run
north and south, 1.6 um wide, every 7.2 um for each net, and cross M8
straps of each net every 10.8 um. The ``VSS`` straps run 2 um west and
south of the ``VDD`` straps.

The bumps stand on the SoC's lattice of 43.2 um pitch, ``VDD`` and ``VSS``
in a checkerboard, starting at (11.88, 11.88) um, a quarter pitch inside
the core's lower left corner. The strap pitches divide 43.2 um, so no
lattice can centre both nets on crossings of their own straps. Each 16 um
``VSS`` pad is centred on a ``VSS`` crossing, and each ``VDD`` pad covers
the ``VDD`` crossing 2 um north and east of its centre. A lattice site
carries a bump only where its pad lies inside the die, clear of the notch
and of the sensor's keep-out, and covers a via array of its own net. The
sensor has one bump over the middle of its own grid, off the lattice. The
SoC joins the block only at these bumps, through V9 to its pad layer.

In the static drop analysis each pad feeds the M9 straps of its net under
it at points 2 um apart, nine on each strap. That gives 18 points under a
``VDD`` pad, which covers two of its straps, and 27 under a ``VSS`` pad,
except the one beside the sensor, where the grid's hole leaves two straps.
The table gives each pad's centre, not the middle of its points.

Release 1.0 centred every bump on the nearest crossing of its own net
instead, which put the ``VDD`` bumps 2 um north and east of these sites and
moved ten bumps by a strap pitch or more. It also had three ``VDD`` bumps
in the top row, where a lattice pad does not fit.

.. include:: generated/bumps.rst

The static drop is limited to 3% of the supply on every rail, the sensor
rail included. Because the drop inside a lane adds to the drop at the top,
the 3% is shared as 1% inside a lane and 2% at the top. The figures below
hold only for the bumps above. A different bump plan, fewer bumps or a
feed from the block's edge needs a new analysis of the top against its 2%.

.. include:: generated/ir_drop.rst

``VDD_SENSOR`` must never be joined to ``VDD``, neither in the package nor
in the SoC's grid. The sensor's ground joins the core ``VSS`` at a single tie inside the
block, so the SoC gives the block one ground.

Clocks
------

=========  ==========  ===================  ==================  ==================
clock      period      setup uncertainty    hold uncertainty    domain
=========  ==========  ===================  ==================  ==================
``clk``    1.111 ns    30 ps                10 ps               lanes, spine, AXI4-Stream, AXI4
``pclk``   5.0 ns      150 ps               10 ps               APB, interrupt, sensor
=========  ==========  ===================  ==================  ==================

``clk`` runs at 900 MHz and ``pclk`` at 200 MHz, and the two are
asynchronous. Every path between them inside the block goes through a
synchronizer, a Gray-coded count or the held word of a handshake, so the
two clocks need no phase relation. The uncertainties are the same in scan
shift. Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for
hold, with 5% on-chip variation on cells and nets, early and late. The
sensor's views hold at every corner, so its delays take 10% each way.

The clock tree of each clock starts at its pin on the south edge. The
block's port budgets count from the mean clock arrival at its own
registers, not from the clock pin. A register of the SoC that talks to a
port must therefore be clocked at that mean arrival, which means that the
SoC's tree reaches ``clk`` and ``pclk`` earlier than its own registers by
the mean insertion below. Sign-off holds every register on a port path
within 5% of its clock's period of the mean, at every corner.

.. include:: generated/insertion.rst

The lanes' registers are clocked through their own trees behind their
clock pins. The top's tree adds buffers in front of each lane's clock pin
so that the lane's mean register arrival meets the mean of the spine
registers on the lane's ports at the slow corner.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Each is asserted asynchronously and released inside the block through a
two-flop synchronizer in its own domain, so the SoC needs no timing on
either edge. ``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` are gated with the output of the ``rst_n`` synchronizer,
whose asynchronous clear makes them fall as soon as ``rst_n`` is asserted,
without waiting for a clock edge. They stay low until the synchronizer
releases the ``clk`` domain, two ``clk`` edges after ``rst_n`` is released.
In the same way ``apb_pready`` is the output of the ``presetn``
synchronizer, and ``apb_prdata``, ``apb_pslverr`` and ``apb_irq`` are gated
with it, so all four fall as soon as ``presetn`` is asserted.

The hand-off timing model has no arcs from either reset. The block's
constraints bound each reset with a maximum delay of one period of its own
clock, because it is asserted asynchronously, and ``write_timing_model``
builds no input to output arc for a path under such a bound. The delays
from each reset through its synchronizer's clear to the outputs that it
gates are therefore measured on the routed block at each corner and given
below.

.. include:: generated/reset_outputs.rst

The memory controller is not reset with the block. ``rst_n`` may therefore
be asserted only together with the controller's reset, or while STATUS.IDLE
reads 1 after dealing was stopped with CTRL.ENABLE = 0 and a COMMIT. A core
reset at any other time can leave a burst half written and B responses
owed to the block. After ``rst_n`` is released the block requests a fresh
copy of the configuration, holds ``s_axis_tready`` low until it has
arrived, and then discards beats until one with ``tuser[0]`` set, so the
pixel source need not be reset with it.

``presetn`` may be asserted alone at any time. The registers return to
their reset values, dealing stops at the next tile boundary, tiles already
in the lanes are still written, and the block stays stopped until software
commits a configuration with ENABLE set. The ``clk`` domain keeps its
counts. The first APB access after the release of ``presetn`` can wait up
to four ``pclk`` cycles on ``apb_pready``.

At power-up both resets must be asserted, and ``clk`` must have at least one
rising edge after ``rst_n`` is asserted and before ``presetn`` is released.
Every flop but the two reset synchronizers has a synchronous reset, so until
that edge the ``clk`` domain holds its power-up state, and an APB side
already out of reset reads its counts and levels through the synchronizers.
With ``clk`` started only after ``presetn`` is released, IRQ_STATUS can read
FRAME and BUS_ERROR set with no frame done and no error. ``pclk`` needs no
edge while ``presetn`` is asserted, because the ``clk`` side takes nothing
from the APB side until the release of ``presetn`` has crossed to it.

Software sequence
-----------------

1. Write FRAME_BASE, FRAME_TILES and CTRL (ENABLE = 1, AXI attributes), then
   write 1 to COMMIT.GO.
2. Wait for STATUS.COMMIT_PENDING to read 0 before relying on the new
   settings. A frame takes the settings that stand at its first beat.
3. Each frame raises IRQ_STATUS.FRAME when its last burst has completed.
4. To stop, write CTRL.ENABLE = 0 and COMMIT, then poll STATUS.IDLE.

The registers are listed in the interface specification, section
Registers.

What the memory controller sees
-------------------------------

The block only writes. It has no read channel, and every transaction is a
burst of one tile:

=================================  ============================================================
item                               value
=================================  ============================================================
burst                              16 beats of 16 bytes, INCR (``awlen`` 15, ``awsize`` 4, ``awburst`` 1)
address                            FRAME_BASE x 256 + 256 x tile index, aligned to 256 bytes
strobes                            all set
ID, cache, protection              CTRL.AXI_ID, CTRL.AWCACHE and CTRL.AWPROT of the frame's copy
order                              tile order, one whole burst at a time
outstanding                        at most eight bursts between AW handshake and B response
response                           ``bresp[1]`` set counts a bus error, and the burst is not repeated
=================================  ============================================================

The write master grants the lanes in the dealer's rotation, so bursts leave
in the order in which their tiles were accepted. A burst's AW is offered
before its first W beat, and its W beats do not wait for the AW handshake,
so the controller may take some or all of them before it raises
``m_axi_awready``. W beats follow AW order, and the next AW is offered only
after the handshake of the one before. A skid buffer at the port absorbs
``m_axi_wready`` falling in mid-burst. The ninth AW waits until a B
response has been taken. Bursts of different IDs may be outstanding
together, and the controller may answer them in any order across IDs: each
B response completes the oldest outstanding burst with its ``m_axi_bid``,
and a frame is counted when its own last burst has completed. ``m_axi_bready``
is high whenever a burst is outstanding and the ``clk`` domain is out of
reset. ``bresp[0]`` is not read. Every burst is counted in TILES_DONE
whatever its response, and one with ``bresp[1]`` set also in BUS_ERRORS,
which raises IRQ_STATUS.BUS_ERROR.

On the pixel input ``s_axis_tready`` is never high in two cycles in a row,
so the block takes at most one beat every two cycles, which is one tile of
32 beats every 64 cycles. The block counts beats itself. ``tlast`` is not
read and ``tuser[0]`` is read only on a tile's first beat. The interface
specification, section Ports, gives both interfaces in full.

Port budgets
------------

A budget is the share of the period that the SoC may take outside the
block, counted from the mean clock arrival at the block's registers. The
block takes the rest of the period less the setup uncertainty. The minimum
delay is 0 on every port, so the SoC's inputs to the block must not change
before the block's mean clock arrival.

===================  ====================================  ==========  ===============  ================
interface            ports                                 clock       input delay      output delay
===================  ====================================  ==========  ===============  ================
pixel stream         ``s_axis_*``                          ``clk``     0 to 500 ps      0 to 500 ps
burst output         ``m_axi_*``                           ``clk``     0 to 610 ps      0 to 610 ps
configuration        ``apb_*``                             ``pclk``    0 to 2,000 ps    0 to 2,000 ps
scan, in shift       ``scan_in[8:0]``, ``scan_en``,        ``clk``     0 to 2,000 ps    0 to 2,000 ps
                     ``scan_mode``, ``scan_out[8:0]``
scan, in shift       ``scan_in[9]``, ``scan_out[9]``       ``pclk``    0 to 2,000 ps    0 to 2,000 ps
===================  ====================================  ==========  ===============  ================

The AXI budget of 610 ps leaves the memory controller's arbitration the
larger part of the cycle. The functional ports keep their budgets in
scan shift. In functional mode ``scan_en`` and ``scan_mode`` are held at 0,
and the idle chain ports are bounded by one ``clk`` period. The resets are
bounded inside the block by one period of their own clock.

Every input was timed driven by a ``BUFx4_ASAP7_75t_R`` and every output
loaded with 4 fF. A stronger load or a weaker driver in the SoC takes from
the SoC's share.

Scan
----

Scan replaces every functional flop except the reset synchronizers. There
are ten chains. Each lane holds two, and the spine holds one for ``clk``
and one for ``pclk``, so no chain changes clock and none needs a lockup
latch. In the RTL ``scan_out`` is 0, and the chains exist only in the
netlist.

.. include:: generated/scan_chains.rst

==============  ===========  =============  ============================================================
mode            ``scan_en``  ``scan_mode``  clocks
==============  ===========  =============  ============================================================
``func``        0            0              ``clk`` at 1.111 ns, ``pclk`` at 5.0 ns
``scan_shift``  1            1              ``clk`` and ``pclk`` both at 10 ns (100 MHz) from their pins
==============  ===========  =============  ============================================================

``scan_en`` selects the scan inputs of every flop and opens every clock
gate through its test enable. ``scan_mode`` bypasses the reset
synchronizers, so that the tester drives ``rst_n`` and ``presetn`` straight
to their domains. The tester holds both steady during shift (the shift
simulation holds them released). The views constrain these two modes only. A capture cycle
(``scan_en`` = 0 with ``scan_mode`` = 1) has no constraints of its own.

Spare cells
-----------

The top holds spare cells for metal-only ECOs, in sets of ten beside the
logic that such a change is likely to touch. The specification, section
Spare cells, gives the mix and the count. Each spare is named
``spare_<region>_<type>_<n>``, so an ECO finds them by query, and must clear
dont_touch on the spares it takes and on their tie net before rewiring them.
The lane has no spares. The table is generated from the routed top.

.. include:: generated/spares.rst

Hand-off views
--------------

``make handoff`` builds every view from the hold ECO's database and the
lane release into ``build/handoff``:

=====================================  =================================================================  ================================================
file                                   holds                                                              leaves out
=====================================  =================================================================  ================================================
``fbc_encoder.gds``                    the routed top with the four lanes' layouts merged, the outline    the sensor's layout, and the SRAMs' layouts,
                                       drawn as the L, the SRAMs as the kit gives them                    which the kit does not have
``fbc_encoder.lef``                    SIZE of the bounding box, the L as an OVERLAP polygon, the pins    any shape in the notch
                                       on their edges and layers as placed, obstructions over the L
                                       only on M1 to M9, ``VDD``, ``VSS`` and ``VDD_SENSOR`` as M9
                                       pins under the bumps
``fbc_encoder_{SS,TT,FF}.lib``         a timing model of the routed block in ``func`` with extracted      scan shift, the paths inside, among them the
                                       parasitics, both clocks, every port's arcs or constraints, with    crossings between ``clk`` and ``pclk``, and
                                       the lanes and the sensor inside; its clock to output arcs and      the resets' paths to outputs
                                       output slews give the latest times exactly at a 4 fF load
``fbc_encoder_{SS,TT,FF}_early.lib``   the same model with the clock to output arcs at the earliest       earliest times of the chain outputs, where
                                       times, to be read as the minimum library                           ``func`` asks no hold: they equal the latest
``fbc_encoder.v``                      the final netlist with scan, lanes as instances of ``fbc_lane``    the lanes' contents (``fbc_lane.v``)      
                                       and the sensor as ``fbc_sensor``
``fbc_encoder_{SS,TT,FF}.spef``        the top's extracted parasitics at each corner                      the lanes' parasitics (``fbc_lane_*.spef``)
``fbc_encoder_func.sdc``,              the block's constraints of each mode
``fbc_encoder_scan_shift.sdc``
``fbc_lane*``                          the lane's abstract, timing models at WC, TC and BC, GDS,
                                       netlist, parasitics at each corner, and its budget SDC of
                                       each mode
``sensor/``                            the sensor's abstract, its keep-out file, timing models at ss,     the sensor's layout
                                       tt and ff, a black-box netlist model and a behavioural
                                       simulation model
=====================================  =================================================================  ================================================

The sensor's cell ``fbc_sensor`` stands in the GDS by name and is empty,
because its layout belongs to the analog team. The SoC's merge must fill
the cell ``fbc_sensor`` with that layout. The SRAM cells
(``fakeram7_128x64`` and ``fakeram7_256x32``) stand inside ``fbc_lane`` by
name and are empty too, as the kit gives them.

The model of each corner comes in two files, because OpenSTA keeps only
the first of two arcs from one clock pin that carry no condition. A timer
reads ``fbc_encoder_SS.lib`` for the latest times and
``fbc_encoder_SS_early.lib`` for the earliest, for example
``read_liberty -max`` and ``read_liberty -min`` in OpenSTA, or a minimum
library in other timers. The two differ only in the delay tables of the
clock to output arcs. Read alone, the first gives the latest output time
for hold too, which at ``apb_prdata`` is up to 432 ps later than the
earliest at SS (run 018).

The model's delay and transition tables have the output load as their
only index. They give the routed block's times at the 4 fF load and the
ideal input edge with which the model was written, and away from that load
they follow the slope of the port's driver alone. ``make handoff`` also
times the block and the model with every output at 1, 2, 4, 8 and 16 fF,
and with every input but the clocks at transitions of 0 to 80 ps, and
writes the worst difference at each point to
``fbc_encoder_model_sweep.rpt``. In run 038 the model stays within the
10 ps tolerance from 1 to 16 fF at every corner, since every output is
driven by its port cell beside the pin. Its worst difference is an output
transition 3.6 ps faster than the block's at 16 fF (``m_axi_bready``, SS).

The model has no index of input transition, so its setup and hold values
at the inputs and its combinational arcs hold for an ideal edge. In run
038 every corner stays within 10 ps up to a 20 ps input transition, where
the model's setup slack is up to 6.3 ps larger than the block's, its hold
slack up to 5.5 ps smaller and its output arrivals up to 6.3 ps earlier. A
SoC that loads an output with more than 16 fF, or drives an input with an
edge slower than 20 ps, must time the block from its netlist and SPEF, or
keep these differences as margin.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same parasitics. They are given per corner so that a flow that
reads one for each corner finds it.

The lane's budget SDC leaves the spine 390 ps of the 1.111 ns period on
every lane port, counted from the mean clock arrival at the lane's
registers, and 3.5 ns of the 10 ns period in scan shift. The specification,
section Lane port budgets, derives them. The lane's timing views carry no
port driver, because the top times the real driver of every lane pin.

Sensor views
~~~~~~~~~~~~

The sensor's views are written from the figures below, which the analog
team's layout must meet:

==========================================  ==========================================================
figure                                      where the views carry it
==========================================  ==========================================================
24 x 18 um                                  LEF SIZE, Liberty area 432 um2
signal pins on the south edge               LEF, on M7, 0.032 x 0.256 um, every 1.28 um
no cells within 6 um                        ``fbc_sensor_keepout.tcl``: a placement blockage over the
                                            cell and its 6 um halo, and the rows cut there
no signal routing on M1 to M5               LEF obstructions on M1 to M5 over the cell, and
                                            ``fbc_sensor_keepout.tcl`` over the cell and its halo
no core strap over it or its keep-out       the grid of the flow that places it, which must leave a
                                            hole there
own supply at core voltage and bump         ``VDD_SENSOR`` and ``VSS`` pins on M6 in the LEF, and
                                            ``VDD_SENSOR`` at 0.63, 0.7 and 0.77 V in the Liberty
1.5 mW                                      Liberty leakage power on ``VDD_SENSOR``
inputs 300 ps setup and 100 ps hold         ``enable``, ``start`` and ``channel`` against ``clk``,
on ``pclk``                                 which the block drives from ``pclk``
outputs valid 0.2 to 1.6 ns after the edge  ``done`` and ``value`` from ``clk``
==========================================  ==========================================================

LEF cannot carry a keep-out beyond the cell's SIZE, so the halo travels
beside the LEF in ``sensor/fbc_sensor_keepout.tcl``. The file defines the
OpenROAD procedure ``fbc_sensor_keepout``, which is called with the name of
a placed ``fbc_sensor`` instance after the macro is placed and before the
standard cells and taps are. From the instance's placed box it makes a hard
placement blockage over the cell and 6 um around it, cuts the rows that
cross that box, and obstructs M1 to M5 over the same box. The placed box
already follows the orientation and the halo is the same on every side, so
the procedure serves any orientation. The core grid must still leave the
box free on M6 to M9, which the block's own flow does with obstructions
that it removes once the grid is built. ``make handoff`` applies the
delivered file to the routed top with the top's own keep-out taken off,
and it must give the same blockage, obstructions and rows.

The three Liberty files differ only in their operating conditions, because
the figures hold at every corner. The output window is written as two arcs,
of 0.2 ns when ``enable`` is 1 and of 1.6 ns when it is 0, because OpenSTA
merges arcs that have no condition. OpenSTA and sign-off take the two as the
earliest and the latest output time. A tool that honours the conditions
applies only one of them.

Estimates
---------

The kit's fakeram7 SRAMs come as abstract and typical-only views, and the
sensor's views stand in for the analog team's own. Figures that
rest on them are estimates:

- timing through the SRAMs inside the lanes, which takes the typical views
  with 10% derating each way, and so the lanes' timing views and every
  figure of the block's timing model that passes through a lane;
- timing of the sensor's pins, from views that give one figure for every
  corner;
- the SRAMs' power, which is only what their Liberty states, and with it
  the block's power and the static drop figures above;
- DRC and LVS inside the SRAMs and the sensor, whose cells are empty.

Builds and releases
-------------------

The block builds from its own checkout with the installed tools. The lane
and the top have their own build folders, and the top works from a lane
release (``LANE_RELEASE``, by default ``build/lane_release``), so that both
can be run side by side.

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs
``signoff`` on each and then the project's own scripts, and fails if any of
them failed. The lane's sign-off and checks run beside the top's build. The
top is judged on the hold ECO's database, with ``signoff/fbc_encoder.toml``
when the hold ECO reports ``repair none`` and with
``signoff/fbc_encoder_eco.toml``, which adds a ``[frozen]`` table,
otherwise. ``make top-ports-check`` is one of the top's scripts and
measures the port wires and output transitions of that same database on
sign-off's parasitics. A project script that fails under a row of its own
name in ``signoff/pending`` is reported open, and one that passes under
such a row fails. ``SIGNOFF_RECORD=--record`` writes the figures to
``runs/signoff.csv``. The whole run took 2 hours and 10 minutes for
release 1.0 (run 021), most of it in the two detailed routes and the top's
DRC and mutants, 3 hours and 10 minutes for release 1.1 with its ports
ECO (run 029), 2 hours and 8 minutes for ``3ebd811`` (run 038), and 2
hours and 24 minutes for ``e750eeb``, whose lane sign-off also plants a
fault (run 041). Called again on built folders whose inputs have not
changed, it builds nothing and takes about 50 minutes for the two
sign-offs and the scripts (run 036).

A release is made in this order:

1. ``make signoff SIGNOFF_RECORD=--record``, with no row in
   ``signoff/pending`` that the record clears, because sign-off fails a
   pending row under which nothing fails (run 021).
2. A commit of ``runs/signoff.csv``.
3. A plain ``make signoff`` in a clean checkout of that commit with an
   empty build folder.
4. ``signoff run CONFIG --release --out DIR`` on each level's databases
   from that run. The top's configuration is the one that ``make signoff``
   chose, ``signoff/fbc_encoder.toml`` when the hold ECO reports ``repair
   none`` and ``signoff/fbc_encoder_eco.toml`` otherwise. Sign-off refuses
   ``--record`` together with ``--release`` (run 020).
5. ``make handoff NOTES_TOP_RUN=N NOTES_LANE_RUN=M`` on the same
   databases, with the release run's number for each level. Its last step
   fails while the committed tables of these notes name an earlier run.
   The regenerated tables and the pictures are committed from
   ``build/handoff``, and ``scripts/check_notes.sh doc/generated
   build/handoff/doc/generated`` must then pass. Release 1.1's pin table
   stays in ``doc/generated`` as committed, because the table of moved pins
   is generated against it.
6. The commit that holds the release run's record, these tables and the
   README's status is tagged (``v1.0``, ``v1.1``), and the README's
   releases table names it.

An earlier release is rebuilt by checking out its commit and running
``make signoff``. Release 1.1's ports ECO is rebuilt only that way. Its
script, its configurations and its make targets are kept in
``eco/release_1_1``, outside the build, and run from a checkout of
``54c71cd``. The release history
in ``runs/`` gives each release's commit, runs and figures.

Make targets
~~~~~~~~~~~~

==============================================  ================================================================================
command                                         result
==============================================  ================================================================================
``make vectors``                                testbench vectors from the reference model
``make model-check``                            the model's self-checks
``make bench``                                  the testbench under sign-off, both levels
``make lane-port-bench``                        the lane's bench at its own ports, under sign-off's coverage check
``make lane-place``                             the lane through placement
``make lane-check``                             the lane's floorplan and scan check
``make lane-final``                             the lane to GDS
``make lane-views LANE_VIEW_SOURCE=6_final``    the lane's abstract and timing views, one corner per session
``make lane-release LANE_VIEW_SOURCE=6_final``  the routed lane's views, GDS and netlist in ``build/lane_release``, which the
                                                top reads
``make top-place``                              the top through placement
``make top-check``                              the top's floorplan check
``make top-final``                              the top to GDS
``make top-eco``                                the hold ECO on the routed top
``make top-eco-gds``                            the hold ECO's GDS
``make top-signoff``                            the top's sign-off on the hold ECO's database, with the configuration that
                                                ``make signoff`` chooses
``make top-ports-check``                        the wire from each pin to its cell and each output's transition on the hold
                                                ECO's database and sign-off's parasitics, against the targets
``make top-bumps``                              the supply source points under the bumps
``make top-bumps-check``                        the bumps checked against the floorplan
``make flat-timing``                            both levels timed together with each lane instance's parasitics
``make scan-shift-lane``                        a shift through every chain of the lane
``make scan-shift-top``                         a shift through every chain of the top
``make scan-shift-selftest``                    the scan shift check shown failing on cut chains
``make check-x``                                four-state simulation in Icarus, with no control output unknown after reset
``make check-slvt``                             SLVT share of cells, each level and overall
``make check-sram-power``                       SRAM power, from a full sign-off run
``make check-ir``                               the IR drop summed across levels, from full sign-off runs
``make checks-negative``                        every project check run on a broken input, where it must fail
``make handoff``                                every hand-off view and the tables of these notes
``make handoff-abstract``                       the abstract, read back
``make handoff-model-compare``                  the timing model against the block
``make handoff-model-sweep``                    the timing model against the block at 1 to 16 fF and at input edges up to 80 ps
``make handoff-netlist``                        the netlists, read back with their SDCs
``make handoff-picture``                        the picture of the routed top, as in ``doc/images``
``make handoff-lane-picture``                   the picture of the routed lane, as in ``doc/images``
==============================================  ================================================================================

Repository
~~~~~~~~~~

========================  ==========================================================================================
folder                    content
========================  ==========================================================================================
``rtl/``                  SystemVerilog, one module per file
``tb/``                   the self-checking testbenches: the block's, and the lane's at its own ports
``model/``                the reference model and the vector generator
``tests/``                generated vectors, the four-state and scan shift benches, faults that sign-off plants
``models/``, ``views/``   simulation models of macros, and the sensor's LEF and Liberty
``flow/``                 ORFS configurations, hooks and constraints of both levels, and the hand-off views' scripts
``signoff/``              sign-off configurations, locked limits, bump source points and open items
``scripts/``              the project's own checks, flat timing, scan shift and pictures
``doc/``                  specification, interface, design review, integration notes
``runs/``                 the table of runs, a record of each run that decided something, the release history, and
                          ``signoff.csv``
========================  ==========================================================================================
