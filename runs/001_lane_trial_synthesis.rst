Lane trial synthesis and the STREAMS setting
============================================

The first synthesis of the complete lane RTL was run with the project's
lane flow settings (ORFS synthesis, LVT first, no ABC, empty adder map, SS
corner) at three values of the sizing parameter. Each value took its own
copy of the RTL with only the default of ``STREAMS`` changed.

=========  ==========  ==========  ============  ====================
STREAMS    cells       flops       clock gates   area incl. SRAMs
=========  ==========  ==========  ============  ====================
16         32,897      6,964       48            6,280 um2
14         31,583      6,705       44            6,130 um2
12         29,859      6,428       40            5,922 um2
=========  ==========  ==========  ============  ====================

Every value is above the lane estimate of 24,000 cells, so ``STREAMS`` is set
to 12, the value nearest to it. The lane stays about 24% above the estimate.
Nothing was padded or removed to move the count. The largest groups, from
the unit syntheses, are the burst buffer (about 3,900 cells, 2,200 flops),
the transform (about 5,300), the plane counters (about 3,700), the slope
writer (about 3,700), the packer (about 4,700) and the allocator with its
minimum tree (about 5,100).

The vectors were generated again for 12 streams. At 12 and 13 streams the
greedy loop always reaches the budget within 111 removals, so the removal
bound and the uniform drop are never exercised at the chosen size. Their
logic stays in the allocator, which serves every legal value of the
parameter. This is listed as a weakness.

The synthesis netlists of this comparison are under ``build/`` and are not
kept.
