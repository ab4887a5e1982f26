# Richford-FBC

Richford-FBC is the frame buffer compression encoder of an SoC memory
subsystem, in ASAP7 at 900 MHz. It takes 16x16 tiles of 10-bit YCbCr 4:2:0
on a 128-bit AXI4-Stream, compresses every tile to exactly 256 bytes with a
two-level integer Haar transform and a rate-distortion cut of bit planes,
and writes each tile as one 16-beat AXI4 burst. Four hardened encoder lanes
(`fbc_lane`) stand around a spine (`fbc_encoder`) that deals tiles, returns
bursts, and holds the APB registers and the thermal and voltage sensor. The
block has 21 macros: five SRAMs in each lane and the sensor.

![fbc_encoder after routing](doc/images/fbc_encoder_routed.png)

The picture shows the routed top of run 012: the four lanes as mirrored
pairs, the spine between them with the sensor and its keep-out in the
middle, and the notch at the upper right that belongs to the memory
controller. The routed lane of run 011 is below, with its five
SRAMs (the tile SRAM and both coefficient banks stacked in the west column
with four rows between them, the two slope banks at the north-east corner).

![fbc_lane after routing](doc/images/fbc_lane_routed.png)

## Status

Neither level is signed off. The lane's last run (011) and the top's
(012) were routed to GDS with 0 router markers and taken through
`signoff run`. The lane passes every check but one hold path at FF
(-0.6 ps) and the record. The top passes every check but hold, at 8
endpoints in `func` (worst -6.5 ps at FF) and 10 in `scan_shift` (-12.4 ps,
from the chain inputs), and the level and record checks that follow from
the lane and from the unrecorded run. The hold ECO stage meant to clear
such endpoints on the routed database is committed and part of `make
signoff`, but its route on run 012 took 97 minutes and left 452
markers (run 013), so `make signoff` may spend hours in it. Every miss is listed in
`signoff/pending` with its figure and cause.

The figures below come from these commits. Run 011 (lane) used `87d86c9`
for the lane, whose RTL and lane flow are unchanged since. Run 012 (top)
used the top flow of `0019441` with the lane release of run 005, so the
lanes in it are of the frozen RTL, not of the changed one. Run 010 (top)
used `e55ffa7` with the grid of run 006. The top's flow SDC changed after
both top runs (`f7b385d`, hold on the chain inputs), and the hold ECO stage
came with `70065c2`. No clean `make signoff` has been run from a single
commit, and `runs/signoff.csv` still holds the figures of runs 005 and 006.

The RTL was frozen at `6d354d3`. The lane's RTL changed once after that,
in `87d86c9`: the 104 register bits that synthesis proves constant were
removed, with the comparison report of run 005 as the reason (run 008),
and the port behaviour is unchanged.

| target | specification | measured | source |
|---|---|---|---|
| tile interval (throughput) | at most 64 `clk` cycles | 64.00 | sign-off bench, runs 011 and 012 |
| core clock, lane | 1.111 ns at SS, 5% OCV, 30 ps uncertainty | +85.2 ps setup at SS | sign-off, run 011 |
| core clock, top | as above | +29.3 ps setup at SS | sign-off, run 012 |
| hold | 10 ps uncertainty, every corner | lane -0.6 ps at FF (one path); top -6.5 ps at FF in `func` (8 endpoints), -12.4 ps in `scan_shift` | sign-off, runs 011 and 012 |
| flat timing | both levels together | run 012 with the lane of run 005: `func` setup -3.7 ps at slow, hold -11.3 ps at fast (275 lane inputs); run 010: `func` setup +5.6 ps, hold +0.1 ps | `make flat-timing`, runs 010 and 012 |
| APB clock | 200 MHz, 150 ps uncertainty | +239.9 ps setup at SS | sign-off, run 012 |
| port budgets | pixel 500 ps, AXI 610 ps, APB 2.0 ns, lane 390 ps | in the SDCs, held by sign-off | runs 011 and 012 |
| routing | no overflow, no marker | 0 overflow and 0 markers at both levels | runs 011 and 012 |
| DRC and LVS | no class of error beyond a stock block's | lane DRC 0, LVS pass; top DRC 0 beyond the stock classes (191 windows), LVS pass | sign-off, runs 011 and 012 |
| die area | lane at most 12,600 um2, top at most 92,400 um2 | lane 12,548 um2, top 92,338 um2 | sign-off, runs 011 and 012 |
| lane utilization | 54% | 53.6% at placement (run 002); 4,993 um2 of cells in 12,055 um2 of core after routing | sign-off, run 011 |
| channels between lanes | at most 10 um | 5.4 um | floorplan check, run 012 |
| SLVT share | at most 28% of cells, each level and overall | 0% at both levels (SLVT not used) | `make check-slvt`, runs 011 and 012 |
| static IR drop | 3% a rail, lane 1% and top 2% | lane 0.33%; top VDD 1.41%, VSS 1.81%, VDD_SENSOR 0.10%, with the bump sources; summed 1.74%, 2.06% and 0.10% | sign-off and `make check-ir`, runs 011 and 012 |
| SRAM power | 4 mW per 128x64, 3 mW per 256x32 | 2.55 to 2.56 mW each (kit's abstract views) | `make check-sram-power`, run 011 |
| power | | lane 19.56 mW, top 83.4 mW in all (workload, TT) | sign-off, runs 011 and 012 |
| lane cells | 29,854 planned (the requirements estimated 24,000) | 29,589 after synthesis, 31,578 placed with 1,306 hold buffers | sign-off, run 011 |
| top cells | about 12,500 | 11,552 after synthesis; 15,764 placed in run 012 | sign-off, run 012 |
| scan | ten chains, none ending on a synchronizer's first stage | lane 2 x 3,210 (run 011); all ten chains of the routed tops of runs 010 and 012 shift through | `make scan-shift-lane`, `scan-shift-top` |
| RTL coverage | 90% lines and branches | top 98.5% and 97.6%; lane 97.7% and 96.7% | sign-off coverage, in CI |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 26 of 30 (86.7%), control 90% (run 011); top 29 of 30, control 17 of 20 (run 012) | sign-off mutants |

## Closed and open

Closed: the specification with the review table, the bit-exact reference
model and its vectors, the RTL of the lane and the spine, the testbench
(eleven runs, all passing, coverage in CI), constraints for `func` and
`scan_shift` at both levels, both flows to GDS with scan chains, clock
trees and balanced lanes, full sign-off runs of both levels, flat timing,
the scan shift simulation and the project's own checks, each shown failing
on a broken input in CI. Since the first pass: the lane's RTL comparison
(run 008), the lane's router markers and `scan_en` slews (run 011), the
top's static drop (runs 009 and 012), the cut chain 9, the unbuffered
`scan_out[9]`, the lane abstract in the top's database and the crossing of
`answer_q` (run 010), and the locked outline.

Open, each in `signoff/pending` with its figure:
- hold at both levels: the lane's one path into the tile SRAM (-0.6 ps)
  and the top's input and chain paths (-6.5 ps and -12.4 ps at FF). The
  top's hold ECO stage added 277 delay buffers on run 012, but its detailed
  route ended with 452 markers, 434 of them on clock nets that it had
  rerouted as neighbours, and hold read worse after it. Clock nets are now
  left alone, which has not been run, so the stage is committed and
  unproven (run 013);
- flat timing of run 012: the lanes' inputs miss hold at fast by up to
  11.3 ps (275 endpoints), because the lanes are clocked 30 to 47 ps after
  the spine's port registers at fast, and an AXI input misses setup by
  3.7 ps (run 012);
- a lane run of the changed RTL has not been released to the top, so the
  top and flat timing have not been run with it;
- the record check: only a clean `make signoff` run is recorded;
- the spine takes many hold buffers after its tree: 1,839 in run 010 and
  981 in run 012.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's self-checks, the four-state simulation, the testbench with coverage
and mutants on the top and the testbench and coverage of the lane where it
stands, the lane flow through placement with its floorplan check, the
negative tests of the project's checks, the scan shift selftest, both
levels' `signoff --early`, the lane's views and the top's synthesis.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff` on each and then the project's own scripts, and fails if any of
them failed. It takes about five hours on this machine, most of it in the
lane's detailed routing. The lane and the top have their own build
folders, and the top works from the last lane release, so that both can be
run side by side. `SIGNOFF_RECORD=--record` writes the figures to
`runs/signoff.csv`.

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
| `flow/` | ORFS configurations, hooks and constraints of both levels |
| `signoff/` | sign-off configurations, locked limits, bump source points and open items |
| `scripts/` | the project's own checks, flat timing, scan shift and pictures |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |
