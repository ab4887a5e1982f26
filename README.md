# Richford-FBC

Richford-FBC is the frame buffer compression encoder of an SoC memory
subsystem, in ASAP7 at 900 MHz. It takes 16x16 tiles of 10-bit YCbCr 4:2:0
on a 128-bit AXI4-Stream, compresses every tile to exactly 256 bytes with a
two-level integer Haar transform and a rate-distortion cut of bit planes,
and writes each tile as one 16-beat AXI4 burst. Four hardened encoder lanes
(`fbc_lane`) stand around a spine (`fbc_encoder`) that deals tiles, returns
bursts, and holds the APB registers and the thermal and voltage sensor. The
block has 21 macros: five SRAMs in each lane and the sensor.

![fbc_encoder after placement](doc/images/fbc_encoder_placed.png)

The picture shows the L-shaped top after placement (run 003): the four
lanes as mirrored pairs, the spine between them with the sensor and its
keep-out in the middle, and the notch at the upper right that belongs to
the memory controller.

## Status

The design exists at full size: specification, reference model, RTL of
every unit, the self-checking testbench, constraints for both modes at both
levels, both levels through placement, and the lane through its clock tree
and global route with stitched scan chains. It is not signed off. Routing to
GDS, the top's clock tree and the full sign-off runs are the next milestone.

The figures below come from the RTL of commit `30bfb30` (`STREAMS` = 12);
runs 002 and 003 used the flow of commit `bd04f06` and run 004 that of
commit `87165c4`.

| target | specification | measured | source |
|---|---|---|---|
| tile interval (throughput) | at most 64 `clk` cycles | 64.00 | testbench `+test=workload`, signoff bench |
| core clock at SS, lane | 1.111 ns, 5% OCV, 30 ps uncertainty | +108.4 ps WNS at placement, ideal clocks; +2.7 ps at global route after the tree | runs 002, 004 |
| core clock at SS, top | as above | -36.5 ps WNS at placement on one reset-bounded path | run 003 |
| hold at FF | 10 ps uncertainty | lane +19.4 ps at global route, with 10,265 hold buffers | run 004 |
| routing overflow | none | lane 0 at global route | run 004 |
| APB clock | 200 MHz, 150 ps uncertainty | met at placement | run 003 |
| port budgets | pixel 500 ps, AXI 610 ps, APB 2.0 ns | in the SDC; signoff early checks pass | `signoff --early`, both levels |
| lane utilization | 54% | 53.6% at placement, 61.9% after hold repair | runs 002, 004 |
| channels between lanes | at most 10 um | 5.4 um | run 003, floorplan check |
| SLVT share | at most 28% of cells | 0% so far (SLVT is not yet used) | run 002 |
| static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.92% estimated at placement; top not run | run 002 |
| SRAM power | 4 mW per 128x64, 3 mW per 256x32 | not measured yet | |
| lane cells | about 24,000 | 29,859 after synthesis | run 001 |
| top cells | about 12,500 | 11,623 after synthesis | run 003 |
| RTL coverage | 90% lines and branches | 98.5% lines, 97.6% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 | signoff mutants |

## Closed and open

Closed: the specification with the review table, the bit-exact reference
model and its vectors, the RTL of the lane and the spine, the testbench
(eleven runs, all passing), constraints for `func` and `scan_shift` at both
levels, and both flows through placement on designed floorplans.

Open:
- detailed routing and GDS of the lane, the top's clock tree and routing,
  the top's scan chains, and the full sign-off runs of both levels, flat
  timing and IR drop;
- the lane's clock tree leaves 210 ps of skew between gated and free
  registers, so the scan shift paths take 10,265 hold buffers (run 004);
- the locked planned sizes (lane 48,000 cells, top 25,000) are twice the
  requirements' estimates, which `signoff/pending` records;
- the lane is 24% above its cell estimate at the smallest legal `STREAMS`;
- at `STREAMS` = 12 the allocator's 112-removal bound and uniform drop are
  never reached, so their logic is never exercised and one mutant there
  survives for want of any input that reaches it;
- three further mutants survive. By reading the RTL and by probes in every
  run, none of them changes a port: a slope bank is always free by the time
  the front checks it (`u_front.slope_free`), the allocator's `filling` flop
  feeds only registers that are reloaded at the next tile's start, and a
  one-cycle later load of the chroma counts is absorbed by the wait for luma.
  The sign-off proofs did not settle them within their minute, and no formal
  proof was made. The `core_reset` run was extended with resets in the
  middle of every lane's allocation, which catches a lost reset of the whole
  allocator.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's self-checks, the four-state simulation, the testbench with mutants
on the top and the
testbench of the lane where it stands, the lane flow through placement with
its floorplan check, both levels' `signoff --early`, the lane's views and
the top's synthesis.

| command | result |
|---|---|
| `make vectors` | testbench vectors from the reference model |
| `make model-check` | the model's self-checks |
| `make bench` | the testbench under sign-off, both levels |
| `make lane-place`, `make lane-check` | the lane through placement, and its floorplan and scan check |
| `make lane-views` | the lane's abstract and timing views, one corner per session |
| `make top-place`, `make top-check` | the top through placement, and its floorplan check |
| `make check-x` | four-state simulation in Icarus: no control output unknown after reset |
| `make check-slvt` | SLVT share of cells over four lanes and the top |
| `make check-sram-power`, `make check-ir` | SRAM power and the IR drop summed across levels, from full sign-off runs |

The tools are the installed ones: OpenROAD-flow-scripts with the ASAP7
platform, Yosys with its SystemVerilog frontend, Verilator, Icarus Verilog,
Python 3, and the machine's `signoff` command, which is the project's
sign-off. Results go to `build/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the reference model and the vector generator |
| `tests/cases/` | generated vectors |
| `models/`, `views/` | simulation models of macros, and the sensor's LEF and Liberty |
| `flow/` | ORFS configurations, hooks and constraints of both levels |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks and pictures |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
