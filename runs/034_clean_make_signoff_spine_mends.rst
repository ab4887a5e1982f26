Run 034: make signoff of the mended spine
=========================================

Run 034 is ``make signoff SIGNOFF_RECORD=--record`` of ``eae6d8a``, the
spine with its five mends (the write master's W beats no longer wait for
the AW handshake and an AW of a new ID waits for the outstanding bursts,
the sensor's restart, the dealer's copy at a frame's first beat, and the
four AXI and stream outputs gated by the synchronized core reset). The top
was built from an empty folder. The lane was built from an empty folder by
``make lane-final`` and ``make lane-release LANE_VIEW_SOURCE=6_final`` of
the same lane inputs 50 minutes earlier, so ``make signoff`` found it
current. Its ``6_final.odb`` has the md5 ``9234508f…`` of runs 022 and 032.
The lane's digest now counts only the lane's own RTL, so the spine's mends
did not build it again.

Flow
----

The top took 25 minutes from synthesis to the end of global routing and 19
minutes of detailed routing on eight threads. Global routing ended with no
overflow and the router with 0 markers. Hold repair inserted 817 buffers
after the clock tree and 81 more at global routing. The hold ECO found no
scene under 0 ps and passed the database through::

   repair             none: no scene misses hold, so the database passes through unchanged
   func         fast            4.2      247.3  u_right_merge.beat_data[122]$_DFF_P_/SI

Sign-off
--------

The lane passed (SIGNOFF PASS, 28 checks) with its scripts. The top passed
28 checks and failed one::

   PASS  slack        36 of 36 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row fbc_encoder:clocks: remove the row
   SIGNOFF FAIL fbc_encoder (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every item of the clocks check passed, the clock-pin slew at TT among them,
so the row that named run 033's slew miss had nothing under it. Setup is
+47.6 ps at SS and hold +4.2 ps at FF (func). The port check passed with
every non-exempt port's cell within reach (slowest output 29.3 ps at SS),
as did the floorplan, bumps, SLVT, SRAM power, drop and scan shift scripts.

Flat timing failed on its list of unconstrained endpoints::

   ERROR func slow: unconstrained endpoint u_apb_regs.staged_base[27]$_SDFFE_PN0P_/SI is not listed (paths from scan_in[9])
   ERROR func slow: listed endpoint u_apb_regs.staged_base[30]$_SDFFE_PN0P_/SI is no longer unconstrained in func

The top's chains are stitched by placement, so the first flops of chains 8
and 9 change with the layout. The list now names them ``chain:8/SI`` and
``chain:9/SI``, which the script resolves from the flow's chain report. On
run 034's databases it then passed, with setup +34.7 ps and hold +4.2 ps at
the slow and fast corners.

Clock slew at TT
----------------

Run 033 failed the clock-pin slew at TT (61.5 ps against 60 ps). On run
034's global route, with wires estimated from the guides, six pins behind
the dealer's gated copy (``u_dealer.offer_clk``) read up to 62.5 ps. Their
leaf net joins registers above and below the sensor's keep-out, which is
blocked on M1 to M5, and in the trial below its guides ran about 70 um
around it on M2 and M3 for sinks 36 um apart. The routed and
extracted net stayed within the limit at sign-off, where every clocks item
passed.

A trial top on the same RTL limited the tree's register clusters to 10
sinks within 20 um. At global route the same leaf read 78.3 ps, since the
gated nets are clustered by the buffer's load and not by that diameter, so
the setting was not taken. The leaf that straddles the keep-out remains the
weakest clock pin at TT.

Spine mends and their tests
---------------------------

Each mend has a check in the testbench that was run on the RTL before the
mend, where it failed, and passes after it (the bench's 12 runs pass in
sign-off's bench, gatesim and mutants in this run). On the earlier RTL::

   axi_order:  BENCH FAIL cycle 577: apb_irq raised for a frame before its last response
   axi_order:  BENCH FAIL cycle 602: response 1 of another ID ahead of an older one: frame counted before its last response, FRAMES_DONE 1 with 0 frames complete
   axi_order:  BENCH FAIL cycle 7884: W held for AWREADY: 0 of 8 bursts written and 0 outstanding after 6000 cycles, m_axi_awvalid 1 m_axi_wvalid 0
   registers:  BENCH FAIL cycle 4857: sensor restart, 0x11 then 0x13 8 edges later, pass 0: SENSOR_DONE set at edge 10 after the first START
   registers:  BENCH FAIL cycle 4985: sensor restart, 0x13 then 0x13 8 edges later, pass 0: SENSOR_DATA 0x800102bc at edge 12 after the first START, expected VALID 0
   stop_idle:  BENCH FAIL cycle 6752: corner tile 11, frame 12: tile written under a copy with ENABLE 0 (awaddr 0x0011c1f000, awid 0)
   core_reset: BENCH FAIL cycle 12195: outputs open while the clk domain is in reset, 0 clk edges after the release of rst_n: s_axis_tready 1 m_axi_awvalid 0 m_axi_wvalid 0 m_axi_bready 0

The memory model now holds W beats that arrive ahead of their AW, which
AXI4 allows, and matches each response to the oldest burst of its BID. The
dealer's stopping commit meets a frame's first beat at 2 of the 28 offsets
that ``stop_idle`` sweeps, so that check rests on the bench's fixed clock
phases. The power-up part of ``core_reset`` passes on the earlier RTL in
the RTL bench, where Verilator starts every flop at 0; it failed there
only with random start values, and the clock-stopped pulse of the same run
covers the fault.

The reset table's script now times the synchronizers' clear arcs. On run
034's database with ``presetn`` taken as a registered reset it stops with
``presetn reaches 35 output edges at SS without a clock edge``, and with
the arcs left off, as before, it stops with ``rst_n reaches no output at
SS``, since both resets now reach their outputs only through a clear.

Figures
-------

==============================  ==========================  ==========================
figure                          run 033 (no hold ECO)       run 034
==============================  ==========================  ==========================
setup, func, SS                 +28.5 ps                    +47.6 ps
hold, func, FF                  -0.8 ps                     +4.2 ps
clocks check                    2 items failed              every item passed
top cells (synthesis)           --                          11,917
top cells placed                --                          15,328
spine cell area                 --                          2,612.65 um2
power at the workload, TT       --                          83.58 mW
==============================  ==========================  ==========================

Run 036 repeats the sign-off and the scripts on the same databases, with
the row removed and the flat timing list by chain.
