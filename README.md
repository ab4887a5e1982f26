# Richford-FBC

Richford-FBC is the frame buffer compression encoder of an SoC memory
subsystem, in ASAP7 at 900 MHz. It takes 16x16 tiles of 10-bit YCbCr 4:2:0
on a 128-bit AXI4-Stream, compresses every tile to exactly 256 bytes with a
two-level integer Haar transform and a rate-distortion cut of bit planes,
and writes each tile as one 16-beat AXI4 burst. Four hardened encoder lanes
(`fbc_lane`) stand around a spine (`fbc_encoder`) that deals tiles, returns
bursts, and holds the APB registers and the thermal and voltage sensor. The
block has 21 macros: five SRAMs in each lane and the sensor.

![fbc_encoder after routing](doc/images/fbc_encoder_top.png)

The picture shows the routed top of run 016, drawn by `make
handoff-picture`. The spine's standard cells are black and the lanes'
standard cells grey on the lanes' outlines, whose blank areas are the SRAMs
(the kit's SRAM views carry no layout). The supply straps are drawn over
the cells in green (M7), translucent blue (M8, horizontal) and translucent
red (M9, vertical). The sensor is the orange block in the middle of the
spine, and its 6 um keep-out the pale orange ring with a dashed edge. The
notch at the upper right is hatched, because it holds no shape on any
layer, and the black line is the die's L outline. The routed lane of run
011 is below, with its five SRAMs (the tile SRAM and both coefficient banks
stacked in the west column with four rows between them, the two slope
banks at the north-east corner). Run 014 placed the same way.

![fbc_lane after routing](doc/images/fbc_lane_routed.png)

## Status

Neither level is signed off, and release 1.0 has not been made. The last
lane run (014) and the last top run (016) meet every target of the
requirements that they were measured against. Sign-off of the top ends in
SIGNOFF OPEN, with 28 checks passed and only the level and record checks
open. The lane's fails on its record, and on the open item of run 011's
hold miss, which nothing fails under any more and which has since been
removed. The record checks fail because only a clean `make signoff` run is
recorded in `runs/signoff.csv`, and none has finished: run 020, started
from a clean checkout with `--record --release`, built and checked the
lane, found that sign-off refuses those two options in one run, and was
cut off at the top's detailed routing when the machine was shut down.
Every open item is in `signoff/pending`.

The figures below come from these commits. Lane run 014 used the lane flow
of `74ee62d` (from run 011's placed database, whose RTL and synthesis are
those of `87d86c9`). Top run 016 used the top flow of `2c87160` with the
lane release of run 014. Flat timing, the scan shift simulation and the
project's checks ran on those two databases. The top's SDC has since
gained a guard that leaves out the port drivers when the timing model is
written (`ac6eadb`), which changes nothing in the flow or in sign-off. The
hand-off views were built from runs 016 and 014 at `2d1b22e`, and the early model (run 018) at `23290ba`. The RTL was frozen at `6d354d3`, and the lane's RTL
changed once after that, in `87d86c9`, when the 104 register bits that
synthesis proves constant were removed (run 008).

`signoff` is the machine's sign-off command, and the project needs it:
only its SIGNOFF PASS counts as signed off. The project's own scripts
measure what it does not (flat timing, scan shift, the IR sum across the
levels, SRAM power, the SLVT share, the floorplans and the hand-off views).

| target | requirement | measured | run |
|---|---|---|---|
| tile interval | at most 64 `clk` cycles a tile | 64.00 | sign-off bench, runs 014 and 016 |
| core clock setup, lane | 1.111 ns with 5% OCV and 30 ps uncertainty | func +82.9 ps at SS, +270.4 at TT, +360.6 at FF; scan_shift +5,861.9 at SS | sign-off, run 014 |
| core clock hold, lane | 10 ps uncertainty at every corner | func and scan_shift +38.0 ps at SS, +21.0 at TT, +10.2 at FF | sign-off, run 014 |
| core clock setup, top | as for the lane | func +25.6 ps at SS, +167.1 at TT, +244.8 at FF; scan_shift +821.7 at SS | sign-off, run 016 |
| core clock hold, top | as for the lane | func and scan_shift +22.9 ps at SS, +10.5 at TT, +2.0 at FF | sign-off, run 016 |
| APB clock, top | 200 MHz, 150 ps setup and 10 ps hold uncertainty | setup +215.1 ps at SS, +418.3 at TT, +534.3 at FF; hold +30.2, +15.2, +7.1 | sign-off, run 016 |
| flat timing | both levels timed together | func setup +34.0 ps at slow, hold +2.0 ps at fast; scan_shift hold +2.0 ps; lane boundaries 16.3 to 68.5 ps of hold | `make flat-timing`, runs 016 and 014 |
| port budgets | pixel 500 ps, AXI 610 ps, APB 2.0 ns, lane 390 ps | in the SDCs, held by sign-off | runs 014 and 016 |
| routing | no overflow, no marker | 0 overflow and 0 markers at both levels | runs 014 and 016 |
| DRC and LVS | no error beyond a stock block's classes | lane DRC 0 and LVS pass (run 014); top DRC and LVS pass (run 016) | sign-off |
| outline | lane at most 12,600 um2, top at most 92,400 um2 | lane 142.56 x 88.02 um (12,548 um2), top L of 92,338 um2 in 335.29 x 275.40 um | sign-off, runs 014 and 016 |
| macros | 21: five SRAMs in each lane and the sensor | 21 | sign-off macros, run 016 |
| lane utilization | 54% | 53.6% after placement (run 002); 57.6% after routing, 5,115 um2 of cells in 12,055 um2 of core | sign-off, run 014 |
| channels between lanes | at most 10 um | 5.4 um | floorplan check, run 016 |
| SLVT share | at most 28% of cells, each level and overall | 0% at both levels (SLVT not used) | `make check-slvt`, runs 014 and 015 |
| static IR drop | 3% a rail, shared as 1% in a lane and 2% at the top | lane 0.33%; top VDD 1.41%, VSS 1.81%, VDD_SENSOR 0.10%; summed 1.74%, 2.06% and 0.10% | sign-off and `make check-ir`, runs 014 and 016 |
| SRAM power | 4 mW per 128x64, 3 mW per 256x32 | 2.55 to 2.56 mW each (the kit's abstract views) | `make check-sram-power`, run 014 |
| power | | lane 19.59 mW; top 83.6 mW in all (workload, TT) | sign-off, runs 014 and 016 |
| lane cells | 29,854 planned (the requirements estimated 24,000) | 29,584 after synthesis, 33,251 placed with 2,979 hold buffers | sign-off, run 014 |
| top cells | about 12,500 | 11,552 after synthesis, 15,602 placed with 1,507 hold buffers | sign-off, run 016 |
| scan | ten chains, none ending on a synchronizer's first stage | lane 2 x 3,210; all ten chains of the routed top shift through | `make scan-shift-lane`, `scan-shift-top`, runs 014 and 016 |
| RTL coverage | 90% lines and branches | top 98.5% and 97.6%; lane 97.7% and 96.7% | sign-off coverage, in CI |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 26 of 30 (86.7%), control 90% (run 014); top 29 of 30 (96.7%), control 17 of 20 (85%) (run 016) | sign-off mutants |
| hand-off model | | SS, TT and FF models within 3.4 ps of the routed block at 573 port values a corner (tolerance 10 ps) | `make handoff-model-compare`, run 017 on run 016 |
| hand-off early model | | earliest arrivals within 0.01 ps, latest within 3.4 ps, output slews exact, at 1,005 port values a corner (tolerance 10 ps) | `make handoff-model-compare`, run 018 on run 016 |

## Closed and open

Closed: the specification with the review table, the bit-exact reference
model and its vectors, the RTL of the lane and the spine, the testbench
(eleven runs, all passing, coverage in CI), constraints for `func` and
`scan_shift` at both levels, both flows to GDS with scan chains, clock
trees and balanced lanes, full sign-off runs of both levels, flat timing,
the scan shift simulation and the project's own checks, each shown failing
on a broken input in CI. Since the first pass: the lane's RTL comparison
(run 008), the lane's router markers and `scan_en` slews (run 011), the
top's static drop (runs 009, 012 and 016), the cut chain 9, the unbuffered
`scan_out[9]`, the lane abstract in the top's database and the crossing of
`answer_q` (run 010), the locked outline, hold at both levels (runs 014
and 015), and flat timing (runs 015 and 016). The hand-off views, the
integration notes and `make handoff` exist (runs 016 and 017).

Open, each in `signoff/pending` where sign-off judges it:
- no clean `make signoff` has finished (run 020 was cut off), so the
  record checks of both levels fail, the top's level check with them, and
  release 1.0 (its `signoff run --release` and the tag `v1.0`) has not
  been made;
- the hold ECO stage has not ended a repair clean since run 013, where its
  route left 452 markers. Runs 015 and 016 met hold without it, and it
  passed them through unchanged. Run 019 gave it run 016 with a raised
  hold uncertainty: at its margin of 10 ps it repaired 4,541 endpoints
  for a 13 ps miss and its route did not converge; at 2 ps it added 11
  buffers for a 2 ps miss, but that route was cut off with the machine.
  The margin stays at 10 ps until a run shows the smaller one routed
  clean;
- the hand-off timing model has no arcs from the resets to outputs, its
  early library keeps the latest output slews, and its values are exact
  only near the 4 fF port load (runs 017 and 018);
- `m_axi_awprot[0]` hangs on a 30.9 fF route after its port buffer and
  leaves the block with a 403 ps edge at SS at the 4 fF load. The model
  shows it since run 018, but the port buffers are placed for timing, not
  beside their pins.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's self-checks, the four-state simulation, the testbench with coverage
and mutants on the top and the testbench and coverage of the lane where it
stands, the lane flow through placement with its floorplan check, the
negative tests of the project's checks, the scan shift selftest, both
levels' `signoff --early`, the lane's views and the top's synthesis.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff` on each and then the project's own scripts, and fails if any of
them failed. The lane's sign-off and checks run beside the top's build. It
takes about four and a half hours on this machine, most of it in the
lane's detailed routing and the top's DRC. The lane and the top have their
own build folders, and the top works from a lane release
(`LANE_RELEASE`, by default `build/lane_release`), so that both can be run
side by side. `SIGNOFF_RECORD=--record` writes the figures to
`runs/signoff.csv`. Sign-off refuses `--record` together with `--release`
(run 020): a release is `make signoff SIGNOFF_RECORD=--record`, a commit
of `runs/signoff.csv`, and then `signoff run CONFIG --release` on each
level's databases, the top's configuration being the one that
`make signoff` chose.

`make handoff NOTES_TOP_RUN=N NOTES_LANE_RUN=M` builds every hand-off view
from the routed databases into `build/handoff` (GDS, L-shaped LEF, Liberty
models at three corners compared with the block, netlists, SPEF, SDCs,
lane budgets and views, sensor views, the README picture) and regenerates
the integration notes' tables, which must then equal the committed ones.
The integration notes describe each view.

| command | result |
|---|---|
| `make vectors` | testbench vectors from the reference model |
| `make model-check` | the model's self-checks |
| `make bench` | the testbench under sign-off, both levels |
| `make lane-place`, `make lane-check` | the lane through placement, and its floorplan and scan check |
| `make lane-final`, `make top-final` | each level to GDS |
| `make lane-views LANE_VIEW_SOURCE=6_final` | the lane's abstract and timing views, one corner per session |
| `make lane-release LANE_VIEW_SOURCE=6_final` | the routed lane's views, GDS and netlist in `build/lane_release`, which the top reads |
| `make top-eco`, `make top-eco-gds` | the hold ECO on the routed top, and its GDS |
| `make top-place`, `make top-check` | the top through placement, and its floorplan check |
| `make top-bumps`, `make top-bumps-check` | the supply source points under the bumps, and their check against the floorplan |
| `make flat-timing` | both levels timed together with each lane instance's parasitics |
| `make scan-shift-lane`, `make scan-shift-top`, `make scan-shift-selftest` | a shift through every chain, and the check shown failing on cut chains |
| `make check-x` | four-state simulation in Icarus: no control output unknown after reset |
| `make check-slvt` | SLVT share of cells, each level and overall |
| `make check-sram-power`, `make check-ir` | SRAM power and the IR drop summed across levels, from full sign-off runs |
| `make checks-negative` | every project check run on a broken input, where it must fail |
| `make handoff`, `make handoff-abstract`, `make handoff-model-compare`, `make handoff-netlist` | the hand-off views, the abstract read back, the timing model against the block, and the netlists with their SDCs read back |

The tools are the installed ones: OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and OpenSTA, Yosys with its SystemVerilog frontend,
Verilator, Icarus Verilog, KLayout, Python 3, and the machine's `signoff`
command, which is the project's sign-off. Results go to `build/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the vector generator |
| `tests/` | generated vectors, the four-state bench, the scan shift bench |
| `models/`, `views/` | simulation models of macros, and the sensor's LEF and Liberty |
| `flow/` | ORFS configurations, hooks and constraints of both levels, and the hand-off views' scripts |
| `signoff/` | sign-off configurations, locked limits, bump source points and open items |
| `scripts/` | the project's own checks, flat timing, scan shift and pictures |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
