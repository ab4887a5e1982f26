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
