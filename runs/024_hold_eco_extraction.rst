Hold ECO: the clock ports opened by the ECO's route
===================================================

Run 023 found the extraction after the hold ECO's route losing most of the
``clk`` and ``pclk`` port nets (RCX-0114). Run 024 finds the cause in the
routed database, mends ``flow/top/hold_eco.tcl`` and repeats run 023's case
with it: a scratch clone of ``78caed9`` whose two top SDCs raise the hold
uncertainty of ``clk`` from 10 to 14 ps, run 022's routed top and lane
release, ``ECO_HOLD_MARGIN=2``, eight threads. Sign-off's timing group then
judged the result. The committed SDCs and the margin of 10 ps were not
changed.

Cause
-----

The extraction is not at fault. The stage's own extraction commands, run in a
fresh session on run 022's ``6_final.odb``, print no warning. Run on run 023's
``7_eco.odb``, they print the two warnings again::

   [WARNING RCX-0114] Net 9972 clk does not start from an iterm or a bterm.
   [WARNING RCX-0114] Net 10734 pclk does not start from an iterm or a bterm.

The port pins are unchanged (``M5``, 24 x 240 nm, ``FIXED`` at the die's
south edge), but the wires no longer reach them. In the flow's database the
``clk`` wire comes down ``M5`` to y = 0.208 um and steps onto the pin by an
``M6`` jog and two ``VIA56``. After run 023's route it starts at the head of
the delay chain (``delaybuf_46_clk``, y = 6.83 um), so 6.6 um of ``M5``, the
jog and both vias are gone. ``pclk`` lost about 33 um of ``M5`` and its jog
in the same way. Both ports were open, an error for LVS, which was not run on
run 023's database. The extraction then builds the network from a point that
is not a pin, and the port drives only part of it, which is what run 023's
timing showed.

Only the detailed router writes signal wires in the stage, and the stage never
frees a clock net. In the router's source, routed nets are read as initial
routing and left alone in the first three iterations, and from the fourth the
router may rip up every net of a routing window. In run 023 that iteration
took the markers from 424 to 16. Of the flow's nets, 270 changed their geometry, where the
stage freed 57, and 139 of them are clock nets. The pins of 182 of the 464
ports, ``clk`` and ``pclk`` among them, are off the routing grid::

   [WARNING DRT-0421] Term clk has no pins on routing grid
   [WARNING DRT-0421] Term pclk has no pins on routing grid

so a net that is rerouted inside a window reconnects its cells and not its
port. The stage's ``dbWire_destroy`` removes only the wires of the 57 freed
nets, and the incremental global route, ``remove_fillers``,
``filler_placement`` and ``global_connect`` write no signal wire. These steps
were not run one at a time to show this.

Fix
---

The stage now checks every port net for a wire that touches its pin (a
segment or via point within half the layer's width of a pin box). A port net
that misses its pin after the detailed route loses its wire and is routed
again. Routed from scratch, it reaches its pin as it did in the flow, and the
route ends after its first iteration when no marker is left. After three
attempts the stage fails. The same check runs on the input database, and any
warning or error of the extraction after the route stops the stage. The
report names the worst hold endpoint of each mode and corner.

Both checks were seen to fail on run 023's database. The stage, given it as
input, stops after reading it::

   hold_eco: port nets of .../7_eco.odb miss their pins: clk pclk

and the stage's extraction block, cut from the script and run on the same
database, stops with::

   hold_eco: the extraction after the route warned, so its parasitics are not used
   [WARNING RCX-0114] Net 9972 clk does not start from an iterm or a bterm.
   [WARNING RCX-0114] Net 10734 pclk does not start from an iterm or a bterm.

On run 022's ``6_final.odb`` the check finds no open port and the extraction
prints no warning.

Run 023's case again
--------------------

::

   [INFO RSZ-0032] Inserted 11 hold buffers.
   hold_eco: 57 nets routed again, with those of 14 neighbouring cells
   Number of violations = 581, 430, 424, 16, 0      (first route)
   hold_eco: clk misses its port pin, so it is routed again
   hold_eco: pclk misses its port pin, so it is routed again
   Number of violations = 0                         (second route)
   nets rerouted      59
   route attempts     2
   detailed route     25.9 min
   drc markers        0

The first route repeats run 023's markers and opens the same two ports. The
second route puts them back on their pins, nearly along the flow's path (the
same ``M5`` length and the same ``VIA56`` onto each pin), and the extraction
after it prints no warning. The stage took 26.9 minutes.

==========================  ===========  ==========  ===========
net, total capacitance      flow (SPEF)  run 023     run 024
==========================  ===========  ==========  ===========
``clk``                     16.32 fF     15.45 fF    16.37 fF
``pclk``                    6.74 fF      3.62 fF     6.63 fF
==========================  ===========  ==========  ===========

The stage's figures after the route agree with sign-off's timing on its own
extraction (``signoff run signoff/fbc_encoder_eco.toml --only timing``, 8
checks passed) in ps:

============  =========  ======  ======  ========  ======  ========  ========
mode          corner     hold    hold    hold      setup   setup     setup
                         before  after   sign-off  after   sign-off  apart
============  =========  ======  ======  ========  ======  ========  ========
func          SS         +18.9   +18.3   +18.3     +25.4   +25.4     0.0
func          TT         +6.5    +9.0    +9.0      +164.3  +166.8    2.5
func          FF         -2.0    +2.0    +2.0      +242.3  +244.6    2.3
scan_shift    SS         +18.9   +18.3   +18.3     +821.7  +821.7    0.0
scan_shift    TT         +6.5    +9.0    +9.0      +912.1  +912.1    0.0
scan_shift    FF         -2.0    +2.0    +2.0      +962.7  +962.7    0.0
============  =========  ======  ======  ========  ======  ========  ========

The worst hold endpoint of every row is the same in both, for example
``u_skid_buffer.g_entry[7].stored_q[20]$_DFF_P_/D`` at FF. Hold agrees to the
stage's 0.1 ps. Setup of ``func`` at TT and FF may differ by up to 3 ps,
because its worst path starts at the input port ``m_axi_wready``, whose delay
counts from the register that is nearest the mean clock arrival. Sign-off
chooses that register in each corner's own session, while the stage sources
each SDC once with the slow scene current, so it keeps the register chosen at
SS. On run 022's database the stage references
``u_config_sync.copy_base[8]`` at 404.75 ps (TT) and 327.70 ps (FF), where
sign-off references registers at 402.10 and 325.30 ps. That accounts for the
2.6 and 2.4 ps by which the stage's setup at TT and FF was below sign-off's
before any repair. The reference registers of the ECO's database were not
compared.

The ``scan_shift`` rows equal the ``func`` rows in hold, in sign-off as well,
because both modes time the same scan and data inputs. Sign-off times 9,088
hold endpoints in ``func`` and 9,048 in ``scan_shift``, and at FF in run 022
the slacks of only 8 of them (at the sensor controller, far from the worst)
differ. Each scene times its own SDC, as the setup column shows.

Release 1.0 passes through
--------------------------

The mended stage on run 022's ``6_final.odb``, with the committed SDCs and the
margin of 10 ps, reports ``repair none``, and its ``7_eco.odb`` has the md5 of
release 1.0's (``21a856f9c2f44a8f97eb645a1cc7c4e9``), which is also that of
``6_final.odb``. Its hold and setup figures are those of release 1.0.

Not checked
-----------

Sign-off's DRC, LVS, routing, antenna and ``[frozen]`` checks on the ECO
database, and its GDS; the ECO at the nominal 10 ps hold uncertainty. The
router moved 139 clock nets that the stage keeps out of its reroute (the same
in runs 023 and 024), which sign-off's timing includes but no check of the
clock tree's structure covers. The margin stays at 10 ps.
