Ports ECO: the corner's sites to the ports with the least room
================================================================

Run 030 is a further attempt at the port wire target for the seven ports
``m_axi_awaddr[20]`` to ``[26]`` (15.6 to 18.6 um of wire in runs 026 and
029), on the working build of ``2d31b8f``: release 1.0's routed top as the
hold ECO passes it through (``7_eco.odb``, md5 ``21a856f9...``) and the
list of misses of release 1.0. It is not part of release 1.1, whose ECO
stays that of run 026.

Cause examined
--------------

The pins of ``m_axi_awaddr[8]`` and above stand on the notch's south
edge, about 0.5 um apart, each further from the spine's north-east corner
(x = 223.5 um, y = 185.22 um), where their nearest row point lies. Every
buffer of those ports is set at that point, and legalization then moves
them all at once to the free sites nearest it. The sites that are free
there form a cluster about 3 um across, among the spine's own cells,
which the ECO keeps in place. In run 026 the nearest sites went to the
ports nearest the corner, and the ports with the least room to spare got
the sites further out: the
direct distance from pin to buffer was 14.1 to 17.4 um for
``m_axi_awaddr[20]`` to ``[26]``, against 11.8 to 14.7 um from the pin to
the corner's row point. Their routed wire runs 1.0 to 2.1 um over the
direct distance.

The attempt
-----------

``runs/030_port_eco_order.diff`` is the change to a copy of
``flow/top/port_eco.tcl``. The ports whose pin has a row point within
15 um are placed and legalized one at a time, the one with the largest
distance to its row point first, every other cell locked; the ports out
of reach follow all at once. The rest of the stage (reroute, fill, supply
connections) is unchanged. A first version, which only legalized the
ports within reach before those out of reach, left six of the seven
within 0.1 um of run 026's direct distances (read from its placement
alone, not routed).

============================  =========================  =========================
figure                        run 026                    run 030
============================  =========================  =========================
buffers added, ties moved     89, 13                     89, 13
nets routed again             227                        227
detailed route                25.8 min, 2 attempts       24.3 min, 2 attempts
router markers                0                          0
ports within 15 um of wire    394 of 461                 394 of 461
longest output wire           40.3 um                    39.5 um
============================  =========================  =========================

Routed wire from ``scripts/port_wires.py`` on the attempt's database
(direct distance from the pin to the buffer's pin in brackets), in um:

==================  ==============  ==============
port                run 026         run 030
==================  ==============  ==============
m_axi_awaddr[19]    14.8 (13.6)     14.8 (13.3)
m_axi_awaddr[20]    15.6 (14.1)     15.2 (13.8)
m_axi_awaddr[21]    16.7 (14.6)     16.0 (14.1)
m_axi_awaddr[22]    17.0 (15.2)     16.3 (14.5)
m_axi_awaddr[23]    17.5 (15.8)     16.7 (14.8)
m_axi_awaddr[24]    18.4 (16.3)     16.7 (15.2)
m_axi_awaddr[25]    18.6 (16.8)     16.4 (14.9)
m_axi_awaddr[26]    18.4 (17.4)     19.0 (17.5)
==================  ==============  ==============

The order brings six of the seven 0.4 to 2.2 um closer, and none within
15 um: the free sites nearest the corner are already about 2 um from its
row point, and the pins of ``m_axi_awaddr[20]`` and above are 11.8 um
or more from that point. The same 49 ports miss the target. So the seven
stay in ``signoff/pending`` with the 42 that have no row within 15 um, and
the cure is the floorplan's (pins off the edges over the lanes, port
buffers held beside their pins), for the next full implementation.

Not checked
-----------

Only the wire was measured: ``port_wires.py`` read run 026's output
transitions as stand-ins, since the attempt was neither extracted nor
signed off. Slack on the stage's placement estimate did not move.
