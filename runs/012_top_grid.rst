Top with the resized grid
=========================

Run 012 is run 010's top flow with the grid and bump sources of run 009:
M8 straps every 10.8 um and M9 every 7.2 um, M7 pairs over the lanes'
centre lines, each bump centred on its own net's crossing, and the
sensor's ground tie kept clear of the denser M8. It used the lane release
of run 005, as runs 006 and 010 did. The committed bump file matched the
new floorplan (``make top-bumps-check``), and the sensor's tie came out as
run 009 predicted:

::

   pdn: sensor ground tie of 9.304 um at y 94.012

At global route the flow read +4.7 ps of setup, no hold miss and no
overflow. Detailed routing took 57 minutes on eight threads and ended with
0 markers, against 62 minutes for run 010 with the sparser grid.

=====================  ===================  ===================
figure                 run 010              run 012
=====================  ===================  ===================
static drop VDD        5.01%                1.41% (9.87 mV)
static drop VSS        13.09%               1.81% (12.66 mV)
VDD_SENSOR             0.10%                0.10%
setup, func SS         +25.2 ps             +29.3 ps
setup, pclk            --                   +239.9 ps
hold, func FF          +0.1 ps              -6.5 ps, 8 ends
hold, scan_shift       -11.5 ps, 1 end      -12.4 ps, 10 ends
router markers         0                    0
=====================  ===================  ===================

The drop equals run 009's estimate on run 006 rebuilt to a tenth of a
millivolt, and with the lane's own 0.33% (run 011) the sum stays within
3% on every rail.

The hold misses in ``func`` are all paths from input ports (the pixel
stream's data and ``m_axi_wready``) into their first registers at FF:

::

   fail hold/func/FF: -0.006462 ns (at least 0), s_axis_tdata[51] to u_dealer.in_data_q[51]$_DFF_P_/D; 8 of 8877 endpoints miss, by 0.02343 ns in all

The flow times every corner in one session, where an input's budget counts
from one reference register for all corners, while sign-off picks one for
each corner, so repair met them with less margin than sign-off sees. The
``scan_shift`` misses start at ``scan_in[9]`` and others of the chain
inputs, which the flow's SDC of this run did not time for hold (changed
since, in ``f7b385d``).

Sign-off's DRC passes on the new grid (191 of 952 windows, no marker
beyond the stock classes), with M9 over 44% of the core and M8 over 30%.
The top's mutants are 29 of 30 and 17 of 20 in control.

The hold ECO stage, run on this database with sign-off's parasitics and
both modes' constraints at every corner, added 277 delay buffers for a
margin of 10 ps and rerouted 1,237 nets; its route did not finish (run
013).

Flat timing of run 012 with the lane of run 005 (sign-off's parasitics, no
allowed loads) fails where run 010's passed:

::

          mode      corner   setup WNS   setup TNS  setup ends    hold WNS    hold TNS   hold ends
          func        slow        -3.7        -3.7           1        14.4         0.0           0
          func        fast       210.6         0.0           0       -11.3      -917.2         275
    scan_shift        slow       864.9         0.0           0       -10.7       -10.7           1
    scan_shift        fast       988.7         0.0           0       -11.4      -928.6         276

The 275 hold misses at fast are the lanes' inputs, from the spine's port
registers into each lane's intake registers. The lane's constraints take
these inputs at its own mean clock arrival with no hold margin, and the
balance after the tree aligns each lane with the spine registers on its
ports at the slow corner only. At fast, each lane's registers come 30 to
47 ps after the spine's registers at its ports, and the lanes' timing views
do not show the difference, so the top's own check passes these paths.
Run 010 had +2.4 to +13.6 ps there, so the margin was never there. The
lane's own hold margin at its inputs, or a balance that holds at the fast
corner too, is the next fix. The setup miss is ``m_axi_awready`` into the
write master, whose budget flat timing counts from the mean arrival of all
``clk`` registers, lanes included. The shift simulation of the routed top
passes all ten chains.
