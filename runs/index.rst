Runs
====

=====  ===================================  ==============  =========  ========  ========  ========  =====  ==================
run    level and purpose                    stage reached   WNS (ps)   TNS (ps)  hold      overflow  DRC    area
=====  ===================================  ==============  =========  ========  ========  ========  =====  ==================
001    lane trial synthesis, STREAMS        synthesis       not timed  --        --        --        --     5,922 um2 at 12
002    lane flow                            placement       +108.4     0         -7.0 ps   not run   --     6,457 um2, 53.6%
003    top flow                             placement       -36.5      -36.5     not read  not run   --     335.29 x 275.40 um
004    lane flow to GDS                     global route    +2.7       0         +19.4 ps  0         --     7,464 um2, 61.9%
005    lane, leaf-ordered chains            GDS, sign-off   +58.7      0         +2.6 ps   0         2      6,778 um2, 56.6%
006    top with balanced lanes              GDS, sign-off   +37.3      0         -16.5 ps  0         0      335.29 x 275.40 um
007    lane bench against mutants           bench, mutants  --         --        --        --        --     --
008    lane RTL comparison, names kept      synthesis       not timed  --        --        --        --     5,921 um2
009    top static drop, grid sized          drop analysis   --         --        --        --        --     --
010    top, local clock-gate clusters       GDS, sign-off   +25.2      0         +0.1 ps   0         0      335.29 x 275.40 um
011    lane, names kept, scan_en tree       GDS, sign-off   +85.2      0         -0.6 ps   0         0      4,993 um2 of cells
012    top with the resized grid            GDS, sign-off   +29.3      0         -6.5 ps   0         0      335.29 x 275.40 um
013    top hold ECO on runs 006 and 012     ECO route       --         --        --        --        2,004  --
014    lane with 15 ps of hold margin       GDS, sign-off   +82.9      0         +10.2 ps  0         0      5,115 um2 of cells
015    top balanced on routed arrivals      GDS, sign-off   +29.1      0         +2.8 ps   0         0      335.29 x 275.40 um
016    top, M5 straps at the spine's edges  GDS, sign-off   +25.6      0         +2.0 ps   0         0      335.29 x 275.40 um
017    hand-off model, runs 012 to 016      model, compare  --         --        --        --        --     --
018    hand-off early model, run 016        model, compare  --         --        --        --        --     --
019    hold ECO margin on run 016           ECO route       --         --        --        --        --     --
020    clean make signoff attempt           top route       --         --        --        --        --     --
021    clean make signoff, --record         GDS, sign-off   +25.6      0         +2.0 ps   0         0      as runs 014 and 016
022    clean make signoff, release 1.0      GDS, sign-off   +25.6      0         +2.0 ps   0         0      as runs 014 and 016
023    hold ECO at 2 ps margin, run 022     ECO route       --         --        invalid   --        0      11 buffers
024    hold ECO port fix, run 023's case    ECO, timing     +25.4      0         +2.0 ps   --        0      11 buffers
025    flat timing's unconstrained ends     flat timing     --         --        --        --        --     --
026    ports ECO on release 1.0's top       GDS, sign-off   +26.2      0         +1.9 ps   0         0      89 buffers, 13 ties
027    bumps, sensor keep-out, resets       drop, keep-out  --         --        --        --        --     --
028    clean rebuild, stopped at ports ECO  hold ECO        --         --        --        --        --     as run 022
029    clean make signoff, release 1.1      GDS, sign-off   +26.2      0         +1.9 ps   0         0      as runs 022 and 026
030    ports ECO, corner sites by room      ECO route       --         --        --        --        0      89 buffers, 13 ties
031    top 2.0: pins, port cells, spares    hold ECO route  +24.3      0         -7.2 ps   0         0      176 spare cells
032    clean make signoff, stopped          lane final      --         --        --        --        --     lane as run 022
033    top 2.0 with the review's fixes      sign-off        +28.5      0         -0.8 ps   0         0      no hold ECO
034    clean make signoff, spine mends      GDS, sign-off   +47.6      0         +4.2 ps   0         0      as run 022's lane
035    top bench against mutant survivors   bench, mutants  --         --        --        --        --     --
036    make signoff in run 034's folders    sign-off        +47.6      0         +4.2 ps   0         0      nothing rebuilt
037    write master IDs, trial top          sign-off        +36.2      0         +1.1 ps   0         --     2 slews over
038    clean make signoff of 3ebd811        GDS, sign-off   +42.6      0         +5.3 ps   0         0      lane as run 022's
039    second clean make signoff, 3ebd811   GDS, sign-off   +42.6      0         +5.3 ps   0         0      as run 038
040    lane port bench, out_last fault      bench, faults   --         --        --        --        --     --
041    clean make signoff of e750eeb        GDS, sign-off   +42.6      0         +5.3 ps   0         0      figures as run 038
=====  ===================================  ==============  =========  ========  ========  ========  =====  ==================

Each run has its own record in this folder. Up to run 004, WNS and hold are
the flow's own figures, and hold is at FF before any hold repair. From run
005 on, WNS (func, SS) and hold (func, FF) are sign-off's, on its own
extraction, and DRC counts the router's markers at the end of detailed
routing. Overflow comes from global routing. runs/signoff.csv holds the
figures that sign-off recorded. Run 031's WNS and hold are the flow's own,
at WC and FF on its parasitics, before the hold ECO. The release history gives each release's
commit and runs, the figures it was signed off with, and what it closed.
