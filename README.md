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

The picture shows the routed top of run 006: the four lanes as mirrored
pairs, the spine between them with the sensor and its keep-out in the
middle, the M7 to M9 grid, and the notch at the upper right that belongs to
the memory controller. The routed lane of run 005 is below, with its five
SRAMs (the tile SRAM and both coefficient banks stacked in the west column,
the two slope banks at the north-east corner).

![fbc_lane after routing](doc/images/fbc_lane_routed.png)

## Status

Both levels have been through the whole flow to GDS and through a full
`signoff run` (lane: run 005, top: run 006), and flat timing across both
levels has a figure. Neither level is signed off: the lane's run ends in
`SIGNOFF FAIL` on four checks and the top's on ten (the lane's verdict
among them). Every miss is listed in `signoff/pending` with its figure and
cause.

The RTL is frozen at commit `6d354d3`. Runs 005 and 006 used the RTL as it
stood from commit `7fa8bd6` until then, which for the lane is the frozen
RTL; the frozen spine keeps its four lane reset flops apart, which run 006's
netlist does not. Run 005 used the lane flow of commit `54c9b63`. Run 006
used the top flow of commit `171f60d` with the stitch of `30adcf9` less its
`scan_out` buffer, and its GDS was merged with the setting of `557930b`.
The lane fixes of `30adcf9` (SRAM gap, slew margin, `scan_out` buffer) and
the reorder fix of `46f6540` follow from these runs and have not been
routed. The sign-off figures of both runs are recorded in
`runs/signoff.csv`.
The lane's RTL has since lost the 104 register bits that synthesis proves
constant, with the same behaviour at every port, and the corner set gained a
tile whose allocation turns on a tie with two ones in a 4/3-weighted plane.

| target | specification | measured | source |
|---|---|---|---|
| tile interval (throughput) | at most 64 `clk` cycles | 64.00 | sign-off bench, runs 005 and 006 |
| core clock, lane | 1.111 ns at SS, 5% OCV, 30 ps uncertainty | +58.7 ps setup at SS | sign-off, run 005 |
| core clock, top | as above | +37.3 ps setup at SS (`pclk` +221.2 ps) | sign-off, run 006 |
| hold | 10 ps uncertainty, every corner | lane +2.6 ps at FF; top -16.5 ps at FF in `func`, -27.4 ps in `scan_shift` (five items) | sign-off, runs 005 and 006 |
| flat timing | both levels together | setup +9.9 ps at slow (an AXI input to a clock gate), hold -16.5 ps at fast on four endpoints in `func`; every path through a lane boundary has at least +209 ps of setup | `make flat-timing`, runs 005 and 006 |
| APB clock | 200 MHz, 150 ps uncertainty | +221.2 ps setup at SS | sign-off, run 006 |
| port budgets | pixel 500 ps, AXI 610 ps, APB 2.0 ns, lane 390 ps | in the SDCs, held by sign-off | runs 005 and 006 |
| routing | no overflow, no marker | lane 0 overflow, 2 markers; top 0 overflow, 0 markers | runs 005 and 006 |
| DRC and LVS | no class of error beyond a stock block's | lane DRC 0, LVS pass; top DRC 0 beyond the stock classes, LVS fails one of seven items (the open of chain 9) | sign-off, runs 005 and 006 |
| lane utilization | 54% | 56.6% after routing (53.6% at placement, run 002) | sign-off, run 005 |
| channels between lanes | at most 10 um | 5.4 um | floorplan check, run 006 |
| SLVT share | at most 28% of cells, each level and overall | 0% at both levels (SLVT not used) | `make check-slvt`, runs 005 and 006 |
| static IR drop | 3% a rail, lane 1% and top 2% | lane 0.29%; top VDD 5.0%, VSS 13.1%, VDD_SENSOR 0.10% with the bump sources, so the sum is over 3% (`make check-ir` not run) | sign-off, runs 005 and 006 |
| SRAM power | 4 mW per 128x64, 3 mW per 256x32 | 2.55 to 2.56 mW each (kit's abstract views) | `make check-sram-power`, run 005 |
| power | | lane 19.6 mW, top 83.4 mW in all, of which the spine's cells 3.7 mW and the sensor 1.5 mW (workload, TT) | sign-off, runs 005 and 006 |
| lane cells | 29,854 planned (the requirements estimated 24,000) | 29,854 after synthesis, 31,891 placed | sign-off, run 005 |
| top cells | about 12,500 | 11,623 after synthesis (run 003); 15,010 placed in run 006, with 1,708 hold buffers | sign-off, run 006 |
| scan | ten chains, none ending on a synchronizer's first stage | lane 2 x 3,214 and top chains 0 to 8 shift through; run 006's chain 9 is cut, and passes on its placement with the fixed reorder | `make scan-shift-lane`, `scan-shift-top` |
| RTL coverage | 90% lines and branches | top 98.5% and 97.6%; lane 97.7% and 95.9% | sign-off coverage, in CI |
| mutants | 26 of 30, and 14 of 20 in control logic | top 29 of 30, control 17 of 20, in run 006 and in CI; lane 26 of 30 (86.7%), control 90% (run 007; 80% in run 005) | sign-off mutants |

## Closed and open

Closed: the specification with the review table, the bit-exact reference
model and its vectors, the RTL of the lane and the spine (frozen), the
testbench (eleven runs, all passing, coverage in CI), constraints for
`func` and `scan_shift` at both levels, both flows to GDS with scan chains,
clock trees and balanced lanes, full sign-off runs of both levels, flat
timing, the scan shift simulation and the project's own checks, each shown
failing on a broken input in CI.

Open, each in `signoff/pending` with its figure:
- top static drop: VDD 5.0% and VSS 13.1% against 2%, worst at the lanes'
  own supply nodes; VSS is far worse than VDD with equal via counts over
  the lanes, and the cause has not been found (run 006);
- top hold: five items, worst -27.4 ps in `scan_shift` and -16.5 ps in
  `func` at FF, on shift steps into flops behind clock gates whose leaf
  buffer drives 50 fF (run 006);
- run 006's chain 9 is cut: the reorder freed its head net when the first
  flop kept its place, so that flop's SI is left floating. The scan shift
  simulation of the routed top found it; the reorder is fixed, not rerun;
- the lane's two router markers at the abutted SRAMs, its 49 slews on the
  `scan_en` tree, and its unbuffered `scan_out` ports (run 005). The
  floorplan, the repair margin and the stitch are fixed for the next run,
  which has not been routed;
- the lane's RTL comparison (run 005): synthesis packed unpacked arrays
  into wide words and recoded the allocator's state machine, so register
  names meant other bits in the netlist and 522 registers were reported as
  differing. The lane flow now maps arrays element by element and keeps the
  state encoding, and the lane's RTL no longer holds the 104 register bits
  that synthesis proved constant. The comparison passes on a netlist
  synthesized that way, and the lane has not been rebuilt with it;
- the lane's mutants: 26 of 30 and 18 of 20 in control on the changed RTL,
  with the content run and its tie tiles (mutants only), not yet repeated by
  a full run. Three survivors sit in the uniform drop, which no input
  reaches at `STREAMS` = 12, one is a write enable held at 1 on a bank that
  the transform fully rewrites, and two are control survivors (`out_last`,
  which the spine leaves unconnected, and a one-cycle delay in the
  transform);
- the spine takes 1,708 hold buffers after its tree (run 006);
- the next run of both levels, with the fixes above and the frozen RTL,
  which keeps the four lane reset flops apart, has not been made. `make
  signoff` from this commit would make it.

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
lane's detailed routing. `SIGNOFF_RECORD=--record` writes the figures to
`runs/signoff.csv`.

| command | result |
|---|---|
| `make vectors` | testbench vectors from the reference model |
| `make model-check` | the model's self-checks |
| `make bench` | the testbench under sign-off, both levels |
| `make lane-place`, `make lane-check` | the lane through placement, and its floorplan and scan check |
| `make lane-final`, `make top-final` | each level to GDS |
| `make lane-views LANE_VIEW_SOURCE=6_final` | the lane's abstract and timing views, one corner per session |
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
