# Richford-FBC

Richford-FBC is the frame buffer compression encoder of an SoC memory
subsystem, in ASAP7 at 900 MHz. It takes 16x16 tiles of 10-bit YCbCr 4:2:0
on a 128-bit AXI4-Stream, compresses every tile to exactly 256 bytes with a
two-level integer Haar transform and a rate-distortion cut of bit planes,
and writes each tile as one 16-beat AXI4 burst. Four hardened encoder lanes
(`fbc_lane`) stand around a spine (`fbc_encoder`) that deals tiles, returns
bursts, and holds the APB registers and the thermal and voltage sensor. The
die is an L, and its 21 macros are five SRAMs in each lane and the sensor.

<img src="doc/images/fbc_encoder_top.png" width="480" alt="fbc_encoder after routing">

The routed top of `3ebd811` (run 038, `make handoff`), whose figures the
head's run 041 repeated; the picture was not made again from run 041. Spine
cells are black and lane cells grey, and the blank areas of the lanes are
their SRAMs. The supply straps are green (M7), blue (M8) and red (M9). The
sensor is orange, its 6 um keep-out is the pale ring with a dashed edge,
and the notch, which holds no shape on any layer, is hatched. The black
line is the die's outline.

## Status

The head's design, the RTL, flows, constraints and sign-off configurations
of `e750eeb`, is signed off. Run 041 was one plain `make signoff` in a
fresh clone of that commit with an empty build folder: it built the lane
and the top itself, gave SIGNOFF PASS for `fbc_lane` (30 checks, now with
the planted `out_last` fault) and `fbc_encoder` (30 checks), and every
project script passed. The claim rests on that run alone. On its
databases `signoff run --release` then passed at both levels, the lane's
planted fault caught there too.

`e750eeb` has the RTL, flows and constraints of `3ebd811`, and adds a bench
of the lane at its own ports and a planted fault to the lane's sign-off
configuration (run 040). The figures below are run 038's on `3ebd811`, and
run 041 printed each of them again, except the hand-off model's, which
come from `make handoff` and were not made from run 041. The lane's routed
database is run 038's byte for byte; the top's databases are not, and a
build of `3ebd811` through global routing on this machine gives run 041's,
so the difference comes from the machine, not from the commit (run 041).
Run 039 repeated run 038 byte for byte on the machine of its day, and
`signoff run --release` passed at both levels on its databases. The head
is not a release: no release was asked for, so no hand-off was built from
run 041 and no tag was made.

Since release 2.0 the write master lets bursts of different AXI IDs be
outstanding together. It keeps the ID and last-tile flag of each burst in
flight and pairs a response with the oldest burst of its `m_axi_bid`, so a
change of CTRL.AXI_ID no longer stops the lanes for the response latency;
the block keeps one tile every 64 cycles with the ID alternating and
responses 150 cycles late (run 037). The top was laid out again for it,
with the lane's repair margins for slew and hold. The lane is release
1.1's, rebuilt byte for byte.

Release 2.0 (`8cab2ac`) is not signed off: run 034, the one `make signoff`
that built its levels, failed, and run 036, which passed, ran in run 034's
build folders and rebuilt nothing. Release 1.1 (`54c71cd`) is the last
release whose sign-off rests on one passing `make signoff` from a clean
checkout (run 029).

Release 1.1's ports ECO is no longer part of the build. Its script,
configurations and make targets are kept in `eco/release_1_1/` and run only
from a checkout of `54c71cd`.

| release | commit | runs | content |
|---|---|---|---|
| 1.0 | `d4ae3ba` (tag `v1.0`) | 021, 022 | both levels signed off |
| 1.1 | `54c71cd` (tag `v1.1`) | 024 to 027, 029 | ports ECO on release 1.0's routed top, hold ECO's route mended, bumps on the SoC's lattice, sensor keep-out file, reset delays in the integration notes |
| 2.0 | `8cab2ac` (tag `v2.0`) | 031 to 036 | top implemented again with the new pin plan, port cells held at their pins and spare cells; the five spine mends; not signed off, since no `make signoff` from a clean checkout passed on it |

## Targets and results

Release 1.1's figures come from `f3c068d` (run 029, which printed each
figure of runs 022 and 026 again), and the head's from `3ebd811` (run
038), which run 041 repeated on `e750eeb`. Figures are sign-off's unless
a script measures them. The release history in `runs/` keeps release 1.0's
figures and the other corners.

| target | requirement | release 1.1 | run | head, run 038 on `3ebd811` |
|---|---|---|---|---|
| tile interval | at most 64 `clk` cycles | 64.00 | 022 | 64.00 (038) |
| setup, lane | 1.111 ns at SS, 5% OCV, 30 ps uncertainty | +82.9 ps at SS | 022 | +82.9 ps at SS (038) |
| hold, lane | every corner, 10 ps uncertainty | +10.2 ps at FF | 022 | +10.2 ps at FF (038) |
| setup, top | as the lane | +26.2 ps at SS | 026 | +42.6 ps at SS (038) |
| hold, top | as the lane | +1.9 ps at FF | 026 | +5.3 ps at FF, with no hold ECO repair (038) |
| APB clock | 200 MHz, 150 ps setup and 10 ps hold uncertainty | setup +215.1 ps, hold +7.1 ps (release 1.0's top) | 022 | within the top's figures, not measured apart |
| flat timing | both levels timed together | setup +35.1 ps, hold +1.9 ps | 026 | setup +20.8 ps, hold +1.4 ps (038) |
| port wires | buffer or first cell within 15 um of wire of the pin | 394 of 461 ports, 18 exempt, 49 above lane 3 miss (open) | 026 | every port but the 14 exempt, at most 7.5 um (038) |
| output transitions | at most 80 ps at SS into 4 fF | 64.5 ps (`m_axi_bready`) | 026 | 28.2 ps at SS (038) |
| routing, DRC, LVS | no marker, no error beyond a stock block's | 0 markers, DRC 0, LVS pass | 022, 026 | 0 markers, DRC 0, LVS pass (038) |
| outline | at most 12,600 um2 a lane, 92,400 um2 the top | lane 12,548 um2, top 92,338 um2 | 022 | lane 12,548 um2, top 92,338 um2 (038) |
| macros | 21 | 21 | 022 | 21 (038) |
| lane utilization | 54% | 53.5% placed | 022 | 53.5% placed, the same database (038) |
| channels between lanes | at most 10 um | 5.376 um | 022 | 5.376 um (038) |
| SLVT share | at most 28% of cells | 0 of 148,695 | 029 | 0 of 150,064 (038) |
| static IR drop, summed | 3% a rail, 1% in a lane and 2% at the top | VDD 1.83%, VSS 2.07%, VDD_SENSOR 0.10% | 026 | VDD 1.83%, VSS 2.07%, VDD_SENSOR 0.10% (038) |
| SRAM power | 4 mW per 128x64, 3 mW per 256x32 | 2.552 to 2.563 mW (estimate) | 022 | 2.552 to 2.563 mW (estimate, 038) |
| cells placed | lane 29,854 planned, top about 12,500 | lane 33,251, top 15,691 | 022, 029 | lane 33,251, top 17,060 (038) |
| scan | ten chains | all ten shift through | 026 | all ten shift through (038) |
| coverage | 90% of lines and branches | top 98.5% and 97.6%, lane 97.7% and 96.7% | 022 | top 98.5% and 97.7%, lane 97.7% and 96.7% (038) |
| mutants | 26 of 30, 14 of 20 in control | top 29, lane 26 of 30 | 022 | top 29 and 17 of 20 (038); lane 26 and 19 of 20 with its port bench, 26 and 18 of 20 by the block's bench alone (040) |
| hand-off model | within 10 ps of the block | 2.64 ps at 4 fF, within 10 ps from 1 to 4 fF | 026 | 0.41 ps at 4 fF, within 10 ps from 1 to 16 fF (038) |
| power at the workload, TT |  | lane 19.59 mW, top 83.6 mW | 022, 026 | lane 19.59 mW, top 83.63 mW (038) |

## Closed and open

Closed at the head: a bench of the lane at its own ports, which catches
`out_last` of the burst buffer inverted, a fault that passed every test
before because the spine leaves `out_last` open; sign-off plants that fault
in a copy of the project and CI runs it (run 040). Bursts of different AXI
IDs outstanding together, with FRAMES_DONE counting each frame at its own
last burst's response when IDs answer out of order (runs 037 and 038), and sign-off resting on one clean
`make signoff` again (run 038, and run 041 for the head).

Closed in release 2.0: the new pin plan and the port wire target on the
new top (every non-exempt port's cell within 5.5 um of wire of its pin),
spare cells, a build that rebuilds nothing when called again on a built
folder (run 036), the five spine mends with a testbench check for each that
failed before its mend, the clock slew at TT (47.4 ps against 60 ps), the
reset table with `presetn`'s paths through its synchronizer's clear, and
the specification gaps on STREAMS, the lane's ports, sensor timing, frames,
addresses, STATUS in reset and clocks at power-up.

Closed in release 1.1: sign-off of every level from one clean
`make signoff`, every output's transition within 80 ps at SS, the hold
ECO's route, flat timing's unconstrained endpoints, the bumps on the SoC's
lattice, the sensor's keep-out file and the reset delays in the
integration notes. The release history lists what each release closed.

Open:

- The hold ECO has had nothing to repair since run 031, whose detailed
  route stopped three times with DRT-1231 on pins of registers with no new
  cell beside them. After two such attempts it now routes every signal net
  again from its guides, which has not been run on a database that needs
  it.
- The clock leaf behind the dealer's gated copy joined registers on both
  sides of the sensor's keep-out in release 2.0's layout and was its
  slowest clock pin at TT (47.4 ps routed, 62.5 ps on the global route's
  estimate, run 034). In run 038 the slowest clock pin at TT is
  `u_config_sync.copy_axi_id[2]` at 44.1 ps; whether that leaf still
  straddles the keep-out was not read.
- Thin margins in runs 038 and 041: the top's hold at FF is +5.3 ps, flat
  timing's hold at fast is +1.4 ps, on the output `m_axi_wdata[42]`, which
  sign-off's own output hold puts at +15.3 ps (the difference was not
  traced), and the port register skew of `clk` at SS is 52.4 ps against
  55.6.
- The head is not a release and has no tag, and no hand-off was built
  from run 041. The committed tables of the integration notes and the
  pictures are run 038's, whose top database differs in its bytes from run
  041's, with the same figures.
- The top's four mutant survivors change no port under legal inputs (run
  035), so no test catches them.
- The lane's five mutant survivors have no test that catches them (run
  040). Four change no lane port under legal inputs (run 007): a
  coefficient bank's write enable stuck at 1, and three in the allocator's
  uniform drop, which no tile at `STREAMS` = 12 reaches. The fifth,
  `low_offset` inverted in the transform, moves the transform's timing by a
  few cycles within the bounds that the specification gives, and no check
  from the specification can see it.
- The lane's port bench is an extra bench, which sign-off does not count
  in coverage or mutants at a release, where the lane's control mutants
  are 18 of 20. Its fault is planted at a release too: the faults check
  runs `make lane-port-bench` in its copy, which runs the bench through
  sign-off's coverage check.
- Spare cells stand only at the top. The lane was not implemented again
  and has none.
- The early library of the hand-off model keeps the latest library's
  output transition tables: the two differ only in the delay tables of the
  clock to output arcs, so a timer that reads it for hold sees the slowest
  output edge at each corner.
- The hand-off model has no index of input transition. It holds its 10 ps
  tolerance up to 20 ps input edges (run 038), so a slower edge needs the
  netlist and SPEF.
- The SRAM figures rest on the kit's abstract views and are estimates.
- The `stop_idle` run's check of a stop that meets a frame's first beat
  catches the meeting at only 2 of its 28 offsets (run 034), so it tests
  that case thinly.

## Use

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's self-checks, the four-state simulation, the testbench with coverage
at both levels and mutants at the top, the lane's bench at its own ports
within the lane's coverage, the fault that sign-off plants in the lane,
the lane flow through placement with its floorplan check, the negative
tests of the project's checks, the scan shift selftest, both levels'
`signoff --early`, the lane's views and the top's synthesis.

`make signoff` rebuilds every level from a clean checkout to GDS, runs
`signoff` and the project's scripts on each, and fails if any of them
failed (2 hours and 24 minutes from an empty build folder in run 041,
2 hours and 8 minutes in run 038; 49 minutes in run 036, where every stage
was current).
`make handoff NOTES_TOP_RUN=N NOTES_LANE_RUN=M` builds the hand-off views
into `build/handoff` and regenerates the integration notes' tables, which
must equal the committed ones. An earlier release is rebuilt by checking out its commit (for example
`git checkout 54c71cd`) and running `make signoff`. The integration notes,
section Builds and releases, give the release procedure and every make
target.

The tools are the installed ones: OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD and OpenSTA, Yosys with its SystemVerilog frontend,
Verilator, Icarus Verilog, KLayout, Python 3, and the machine's `signoff`
command. The project needs `signoff`, because only its SIGNOFF PASS counts
as signed off. Results go to `build/`.
