Lane with names kept and its own scan_en tree
=============================================

Run 011 is the lane's first run of the changed RTL and synthesis of
run 008, with the fixes that run 005 called for: four rows between the
stacked SRAMs of the west column, a slew margin of 25%, a port buffer on
each ``scan_out``, and the ``scan_en`` net built as a tree of its own after
the clock tree. That tree replaces the 233 repair buffers under the port's
input buffer with 462, in three levels of at most 16 sinks a leaf and 8
drivers a node, each driver sized for its routed load:

::

   scan_en_tree: 6460 sinks, 3 levels, 462 buffers in place of 233, worst estimated load 33.2 fF

Detailed routing took 87 minutes on eight threads and ended with 0
markers. The first lane run of this session, with the frozen RTL, was
stopped in detailed routing when the RTL change of run 008 was taken, since
its results could no longer be signed off.

=========================  ==================  ==================
figure                     run 005             run 011
=========================  ==================  ==================
cells after synthesis      29,859              29,589
cells placed               31,891              31,578
hold buffers               806                 1,306
setup, func SS             +58.7 ps            +85.2 ps
hold, func FF              +2.6 ps             -0.6 ps, 1 end
worst slew at SS           377 ps (limit 320)  240 ps
router markers             2                   0
DRC                        0                   0
static drop                0.29%               0.33%
power (workload, TT)       19.6 mW             19.56 mW
mutants, control           80%, 90%            86.7%, 90%
rtl                        522 registers       pass
=========================  ==================  ==================

Sign-off ends in ``SIGNOFF FAIL`` on one miss of its own and on the
record. Every other check passes, and the rows of routing, electrical, rtl
and mutants in the open items now fail only because nothing fails under
them. The miss is one hold path at FF in both modes:

::

   fail hold/func/FF: -0.000626 ns (at least 0), u_front.u_intake.beat_data[5]$_DFF_P_/QN to u_front.u_tile_sram.u_macro/wd_in[5]; 1 of 13168 endpoints miss

The path runs from an intake register to the tile SRAM's write data, with
no hold buffer, against the SRAM's 50 ps hold time. The flow's repair at
global route had left at least its 8 ps margin there on estimated wires.
The record check fails because the figures differ from run 005's in
runs/signoff.csv, and this run was not recorded, since it is not the clean
``make signoff`` run. The six mutants that survive are those of run 007.

The shift simulation of the routed lane passes both chains (2 x 3,210
flops). Its first attempt read the released lane of run 005 against run
011's chain report and failed on the length (3,214 against 3,210), because
the flat timing's name for the released netlist had taken over the lane's
own in the make files. The flat timing now names the release apart.
