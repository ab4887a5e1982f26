Runs
====

=====  ===================================  ==============  =========  ========  ========  ========  =====  ==================
run    level and purpose                    stage reached   WNS (ps)   TNS (ps)  hold      overflow  DRC    area
=====  ===================================  ==============  =========  ========  ========  ========  =====  ==================
001    lane trial synthesis, STREAMS        synthesis       not timed  --        --        --        --     5,922 um2 at 12
002    lane flow                            placement       +108.4     0         -7.0 ps   not run   --     6,457 um2, 53.6%
003    top flow                             placement       -36.5      -36.5     not read  not run   --     335.29 x 275.40 um
004    lane flow to GDS                     global route    +2.7       0         +19.4 ps  0         --     7,464 um2, 61.9%
=====  ===================================  ==============  =========  ========  ========  ========  =====  ==================

Each run has its own record in this folder. Hold is at FF before any hold
repair. Overflow comes from global routing, and DRC from detailed routing, which no
run has finished yet.
