Top balanced against routed arrivals
====================================

Run 015 is the top built against the lane release of run 011, with three
changes from run 012, each aimed at a cause that run 012 and its flat
timing had shown.

The lanes were clocked late. In run 012 the lanes' registers were clocked
36 to 59 ps after the spine's registers on their ports at the slow
corner, and 30 to 47 ps at the fast one, so that flat timing missed hold
at 275 lane inputs. The balance after the clock tree adds the lane's tree
path from its view, which is routed, to the clock pin's arrival, which is
estimated. The estimate runs slow: the spine's registers on the lane ports
arrived at 0.850 to 0.866 of their estimated times after routing
(u_lane_0: 600 ps estimated, 510 ps routed), and the lanes' clock pins
alike, while the lanes' own trees stayed as their views give them. The
balance now divides the view's tree path by 0.86, so that the lanes meet
those registers on the routed top.

::

   macro_balance: u_lane_0 pin 282 ps + tree 259 ps (view 223 ps, ratio 0.86) against 255 registers at 538 ps, 0 buffers, pin now 282 ps
   macro_balance: u_lane_3 pin 270 ps + tree 259 ps (view 223 ps, ratio 0.86) against 255 registers at 608 ps, 3 buffers, pin now 360 ps

The lane's view hides variation inside the lane. At u_lane_1/in_data[2]
the top read +0.7 ps of hold with the view and flat timing -11.3 ps. The
flow now checks hold at the lanes' clock pins with 30 ps of uncertainty in
place of 10. OpenSTA applies a pin's uncertainty to the block's hold
checks at that pin: on run 012 the same path went from +9.95 to -10.05 ps
with it.

The input ports missed hold at FF (-6.5 ps), because with both corners
loaded the flow counts every input budget from one reference register,
while sign-off takes the register nearest the mean at each corner. The
flow now times the inputs, the chain inputs among them, 20 ps early for
hold. Sign-off's constraints are unchanged.

Hold repair added 1,097 buffers after the tree and 82 at global route
(981 in all in run 012). Detailed routing took 50 minutes on eight threads
and ended with 0 markers. The hold ECO found no scene missing hold on the
routed parasitics and passed the database through unchanged:

::

   repair             none: no scene misses hold, so the database passes through unchanged
   func         fast            2.8      244.6

=============================  ======================  ======================
figure                         run 012                 run 015
=============================  ======================  ======================
setup, func SS                 +29.3 ps                +29.1 ps
hold, func FF                  -6.5 ps, 8 ends         +2.8 ps
hold, scan_shift FF            -11.4 ps, 10 ends       +2.8 ps
lanes late at fast, flat       30 to 47 ps             12 to 22 ps
flat, func setup slow          -3.7 ps                 +22.4 ps
flat, func hold fast           -11.3 ps, 275 ends      -5.6 ps, 3 ends
router markers                 0                       0
static drop VDD, VSS           1.41%, 1.81%            2.28%, 1.99%
=============================  ======================  ======================

Sign-off passes slack, and the open item that listed run 012's hold
misses is removed. It fails on the static drop of VDD, 2.28% against 2%,
with VSS at 1.99%:

::

   fail drop/VDD: 2.2784 % (at most 2), 15.9 mV at u_lane_1_clock_delay_02509 (147.609, 161.19)

The drop is local. The spine's rails are fed only from the M5 straps,
since the lanes' grid stops at their halo, and with the straps counted
from the core's edge the nearest pair stood 9.4 um inside the spine's
first row beside the lanes. Two tree buffers and the balance buffer of
u_lane_1 sit at the far end of those rails, and 41 uA flows along the M2
rail to them. Run 012 had its worst spine point in the same place (8.3 mV),
with other cells there. Run 016 moves the M5 pairs so that one runs along
the first row beside the lanes.

The frozen check stopped with an error, because the ECO had passed the
routed database through and its start was the final layout itself:

::

   error run: frozen.start is the final layout itself

The [frozen] table now stands in a configuration of its own
(signoff/fbc_encoder_eco.toml, which includes the top's), and make signoff
reads it only when the ECO report shows a repair. DRC passed (78 minutes),
as did LVS, routing, electrical, crossings, clocks, macros, gate-level
simulation and mutants. The level and record checks stay open as for the
lane.

Flat timing with the lane of run 011 missed hold at fast by 5.6 ps on three
paths, each inside a lane and the one that run 011 missed alone, from the
intake register to the tile SRAM. With the lane of run 014 in place of it,
flat timing passes every mode and corner (func setup +25.3 ps at slow,
hold +2.9 ps at fast). The lane boundaries have 15.6 to 67.3 ps of hold at
fast. All ten chains shift through on the routed top.
