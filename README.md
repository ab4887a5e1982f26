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

The picture shows the routed top of release 1.1's ports ECO (runs 026
and 029), drawn by `make handoff-picture`; at this scale it looks as release 1.0's. The spine's standard cells are black and the
lanes' standard cells grey on the lanes' outlines, whose blank areas are
the SRAMs (the kit's SRAM views carry no layout). The supply straps are
drawn over the cells in green (M7), translucent blue (M8, horizontal) and
translucent red (M9, vertical). The sensor is the orange block in the
middle of the spine, and its 6 um keep-out the pale orange ring with a
dashed edge. The notch at the upper right is hatched, because it holds no
shape on any layer, and the black line is the die's L outline. The routed
lane of run 022, which release 1.1 keeps, is below, drawn by `make handoff-lane-picture`, with
its five SRAMs (the tile SRAM and both coefficient banks stacked in the
west column with four rows between them, the two slope banks at the
north-east corner).

![fbc_lane after routing](doc/images/fbc_lane_routed.png)

## Status

Release 1.1 is commit `54c71cd` (tag `v1.1`). Its RTL, constraints, flows and
sign-off configurations are those of `f3c068d`, which run 029 built with
one `make signoff` from a clean checkout and an empty build folder:
SIGNOFF PASS for `fbc_lane`, for release 1.0's `fbc_encoder` and for the
ports ECO's `fbc_encoder-ports`, every project script passing except the
ports check, whose wire target is open under `signoff/pending` for 49
ports above lane 3. `signoff run --release` then gave SIGNOFF PASS on each
of the three, and `make handoff NOTES_TOP_RUN=029 NOTES_LANE_RUN=029`
built every hand-off view from the ports ECO's database. Release 1.0
(`d4ae3ba`) stays signed off at both levels.

| release | commit | runs | what changed |
|---|---|---|---|
| 1.0 | `d4ae3ba` (tag `v1.0`; RTL, flows, constraints, sign-off configurations and record of `0dd5fa7`) | 021 (`--record`), 022 (clean `make signoff`, `--release`, `make handoff`) | first release: both levels signed off |
| 1.1 | `54c71cd` (tag `v1.1`; RTL, flows, constraints and sign-off configurations of `f3c068d`) | 024 to 027, 029 (clean `make signoff`, `--release`, `make handoff`) | the ports ECO (`flow/top/port_eco.tcl`, `signoff/fbc_encoder_ports.toml`), the hold ECO's route mended, bumps on one lattice, the sensor's keep-out file, the reset delays in the integration notes, flat timing's endpoint list |

Run 022, one `make signoff` from a clean checkout and an empty build
folder at `0dd5fa7`, ended with SIGNOFF PASS for `fbc_lane` and for
`fbc_encoder`, and every project script passed: flat timing, the scan
shift of all chains at both levels, the four-state run, the IR sum, SRAM
power, the SLVT share and the floorplan and bump checks. `signoff run
--release` gave SIGNOFF PASS on each level's databases, and `make handoff
NOTES_TOP_RUN=022 NOTES_LANE_RUN=022` built every hand-off view from them.
Run 021 (`make signoff SIGNOFF_RECORD=--record` at `72139c3`) wrote the
record. Runs 021 and 022 repeat lane run 014 and top run 016 to the last
printed digit.

Release 1.0's RTL, constraints, flows and sign-off configurations are
unchanged in release 1.1, except the hold ECO stage, which passes release
1.0's routed top through unchanged (`repair none`) and gives the same
database byte for byte (md5 `21a856f9...` in runs 022, 024, 026, 028
and 029), and the top's input digest, which no longer counts the ECO stages. The ports
ECO is a script on that database with its own configuration,
`signoff/fbc_encoder_ports.toml` (name `fbc_encoder-ports`): the same
locked limits, a `[frozen]` table against release 1.0's routed top, and
the bumps on the SoC's lattice. `make signoff` runs it after release 1.0's
two levels. In run 026 the ECO's database gave
SIGNOFF PASS for `fbc_encoder-ports` (setup +26.2 ps at SS, hold +1.9 ps
at FF), and the record in `runs/signoff.csv` holds that run's figures.
Run 029 rebuilt the lane, release 1.0's top and the ECO's database byte
for byte (md5 `4a01c14c...` for `8_ports.odb`, as run 026), and its three
sign-offs and release runs each passed their record check. In run 029,
`make signoff` ran the top's flow and the hold ECO a second time while
release 1.0's top sign-off was reading the hold ECO's database; they
wrote the same bytes, and no figure depends on it. In the commits after
`54c71cd`, `make signoff` passes `TOP_PORTS_AFTER_ECO=1` to the ports stage, which
then runs neither again (run 029's record); that change has not yet been
run in a clean `make signoff`.

`signoff` is the machine's sign-off command, and the project needs it:
only its SIGNOFF PASS counts as signed off. The project's own scripts
measure what it does not (flat timing, scan shift, the IR sum across the
levels, SRAM power, the SLVT share, the floorplans and the hand-off views).

Every figure below is from run 022 at `0dd5fa7` (release 1.0) unless the
row names another run; run 026 rows are release 1.1's ports ECO. Run 029,
the clean `make signoff` of release 1.1, printed each sign-off and script
figure of runs 022 and 026 again to the last digit. The RTL was frozen at `6d354d3`; the lane's RTL changed once after that,
in `87d86c9`, when the 104 register bits that synthesis proves constant
were removed (run 008).

| target | requirement | measured | run |
|---|---|---|---|
| tile interval | at most 64 `clk` cycles a tile | 64.00 at both levels | sign-off bench, run 022 |
| core clock setup, lane | 1.111 ns with 5% OCV and 30 ps uncertainty | func +82.9 ps at SS, +270.4 at TT, +360.6 at FF; scan_shift +5,861.9 at SS | sign-off, run 022 |
| core clock hold, lane | 10 ps uncertainty at every corner | func and scan_shift +38.0 ps at SS, +21.0 at TT, +10.2 at FF | sign-off, run 022 |
| core clock setup, top | as for the lane | func +25.6 ps at SS, +167.1 at TT, +244.8 at FF; scan_shift +821.7 at SS | sign-off, run 022 |
| core clock hold, top | as for the lane | func and scan_shift +22.9 ps at SS, +10.5 at TT, +2.0 at FF | sign-off, run 022 |
| APB clock, top | 200 MHz, 150 ps setup and 10 ps hold uncertainty | setup +215.1 ps at SS, +418.3 at TT, +534.3 at FF; hold +30.2, +15.2, +7.1 | sign-off's `func` reports, run 022 |
| flat timing | both levels timed together | func setup +34.0 ps at slow, hold +2.0 ps at fast; scan_shift setup +821.7 ps, hold +2.0 ps; no allowed loads | `make flat-timing`, run 022 |
| port budgets | pixel 500 ps, AXI 610 ps, APB 2.0 ns, lane 390 ps | in the SDCs, held by sign-off | run 022 |
| routing | no overflow, no marker | 0 overflow and 0 markers at both levels | sign-off routing, run 022 |
| DRC and LVS | no error beyond a stock block's classes | DRC 0 and LVS pass at both levels | sign-off, run 022 |
| outline | lane at most 12,600 um2, top at most 92,400 um2 | lane 142.56 x 88.02 um (12,548 um2), top L of 92,338 um2 in 335.29 x 275.40 um | sign-off, run 022 |
| macros | 21: five SRAMs in each lane and the sensor | 21 | sign-off macros, run 022 |
| lane utilization | 54% | 53.5% after placement; 57.6% after routing, 5,115 um2 of cells in 12,055 um2 of core | `make lane-check` and sign-off, run 022 |
| channels between lanes | at most 10 um | 5.376 um, no cells in them | `make top-check`, run 022 |
| SLVT share | at most 28% of cells, each level and overall | 0 of 33,251 lane cells, 0 of 15,602 top cells, 0 of 148,606 overall (SLVT not used) | `make check-slvt`, run 022 |
| static IR drop | 3% a rail, shared as 1% in a lane and 2% at the top | lane VDD 0.33%, VSS 0.26%; top VDD 1.41%, VSS 1.81%, VDD_SENSOR 0.10%; summed 1.74%, 2.06% and 0.10% | sign-off and `make check-ir`, run 022 |
| SRAM power | 4 mW per 128x64, 3 mW per 256x32 | 2.552 to 2.563 mW each (the kit's abstract views) | `make check-sram-power`, run 022 |
| power | | lane 19.59 mW; top 83.6 mW in all (workload, TT) | sign-off, run 022 |
| lane cells | 29,854 planned (the requirements estimated 24,000) | 29,584 after synthesis, 33,251 placed | sign-off, run 022 |
| top cells | about 12,500 | 11,552 after synthesis, 15,602 placed | sign-off, run 022 |
| scan | ten chains, none ending on a synchronizer's first stage | lane 2 x 3,210; all ten chains of the routed top shift through (8 x 3,210, 3,835 and 363) | `make scan-shift-lane`, `scan-shift-top`, run 022 |
| RTL coverage | 90% lines and branches | top 98.5% and 97.6%; lane 97.7% and 96.7% | sign-off coverage, run 022 |
| mutants | 26 of 30, and 14 of 20 in control logic | lane 26 of 30 (86.7%), control 90%; top 29 of 30 (96.7%), control 17 of 20 (85%) | sign-off mutants, run 022 |
| hand-off model | | SS, TT and FF within 3.4 ps of the routed block at 1,005 port values a corner (tolerance 10 ps); earliest arrivals within 0.01 ps, output slews exact | `make handoff-model-compare`, run 022 |
| hand-off model, release 1.1 | | at 4 fF within 2.64 ps of the ECO's routed block at every corner; within 10 ps from 1 to 4 fF and for input edges up to 20 ps; at 8 fF the output transition differs by 11.2 ps and at 16 fF by 32.5 ps | `make handoff-model-sweep`, runs 026 and 029 |
| core clock, top (ports ECO) | as for the lane | func setup +26.2 ps at SS, +166.2 at TT, +241.2 at FF; hold +21.5, +10.4 and +1.9 ps; scan_shift setup +821.7 ps at SS | sign-off of `fbc_encoder-ports`, runs 026 and 029 |
| flat timing (ports ECO) | both levels timed together | func setup +35.1 ps at slow, hold +1.9 ps at fast; scan_shift setup +821.7 ps, hold +1.9 ps; every unconstrained endpoint listed with a max delay | `make flat-timing-ports`, runs 026 and 029 |
| routing, DRC and LVS (ports ECO) | as for release 1.0 | 0 markers; DRC 0 and LVS pass; `[frozen]` ports, logic, clock tree, pins, pin order and outline pass against release 1.0's top | sign-off of `fbc_encoder-ports`, runs 026 and 029 |
| static IR drop (ports ECO) | as above, with the bumps on the SoC's 43.2 um lattice | top VDD 1.49%, VSS 1.81%, VDD_SENSOR 0.10%; summed 1.83%, 2.07% and 0.10% | sign-off and `make check-ir-ports`, runs 026 and 029 |
| top cells (ports ECO) | about 12,500 | 15,691 placed (89 port buffers added); 0 SLVT in 148,695 overall | `make check-slvt-ports`, run 029 |
| port wires (ports ECO) | every output driven by a buffer within 15 um of wire of its pin, every input's first cell within 15 um | 394 of 461 ports (338 in release 1.0); 18 exempt (clock roots, unread inputs); 49 above lane 3 miss, 42 of them with no row within 15 um of the pin (pending) | `make top-ports-check`, runs 026 and 029 |
| output transitions (ports ECO) | at most 80 ps at SS into 4 fF | 64.5 ps worst (`m_axi_bready`), against 403.2 ps in release 1.0 | `make top-ports-check`, runs 026 and 029 |

## Closed and open

Closed: the specification with the review table, the bit-exact reference
model and its vectors, the RTL of the lane and the spine, the testbench
(eleven runs, all passing, coverage in CI), constraints for `func` and
`scan_shift` at both levels, both flows to GDS with scan chains, clock
trees and balanced lanes, sign-off of both levels, flat timing, the scan
shift simulation and the project's own checks, each shown failing on a
broken input in CI. Since the first pass: the lane's RTL comparison (run
008), the lane's router markers and `scan_en` slews (run 011), the top's
static drop (runs 009, 012 and 016), the cut chain 9, the unbuffered
`scan_out[9]`, the lane abstract in the top's database and the crossing of
`answer_q` (run 010), the locked outline, hold at both levels (runs 014
and 015), flat timing (runs 015 and 016), the hand-off views and
integration notes (runs 017 and 018), the record (run 021), and the clean
`make signoff`, the release runs and `make handoff` of release 1.0 (run
022).

Closed for release 1.1 (runs 024 to 027 on the working build, and run
029, its clean `make signoff`, release runs and `make handoff`): the hold
ECO's route, which opened the `clk` and `pclk` ports at their pins, so
that its extraction lost their wire (the stage now routes such a port net
again and fails on any extraction warning; run 023's case agrees with
sign-off within 0.1 ps in hold, run 024); flat timing's unconstrained
endpoints, each listed with its reason and its max delay (run 025); the
bumps on one 43.2 um lattice, the sensor's keep-out as a file beside its
LEF, and the `rst_n` to output delays as a table in the integration notes
(run 027); every output's transition within 80 ps at SS (run 026); and
release 1.1 itself, signed off for `fbc_lane`, `fbc_encoder` and
`fbc_encoder-ports` from one clean `make signoff`, with `--release` on
each and the hand-off views from the ports ECO's database (run 029).

Open:
- `make signoff` ran the top's flow and the hold ECO a second time, from
  the ports stage, while release 1.0's top sign-off read the hold ECO's
  database (run 029). They wrote the same bytes, and no figure depends on
  it. After `54c71cd`, `make signoff` passes `TOP_PORTS_AFTER_ECO=1` to
  the ports stage to stop it; no clean `make signoff` has run with it.
  The cause of the second final report stays: the top's input stamp
  touches the flow's results but not its logs, so each later call of
  `top-final` on a built folder runs the final report step again;
- `top-ports-check` (in `signoff/pending`): 49 ports above lane 3 miss
  the 15 um wire target. 42 of their pins have no row within 15 um, since
  they stand in the 1.08 um strip between lane 3 and the notch's edge, and
  `m_axi_awaddr[20]` to `[26]` reach 15.6 to 18.6 um, since the free
  sites nearest the corner lie about 2 um from its row point among the
  spine's own cells; giving those sites to the ports with the least room
  left them at 15.2 to 19.0 um (run 030, not in a release). The pins and
  the port buffers' placement are the flow's, to be changed in the next
  full implementation (runs 026 and 030);
- the top's hold at FF is +2.0 ps in release 1.0 and +1.9 ps in the
  ports ECO, in both modes, in sign-off and flat: met, with no margin for
  a different extraction. The hold ECO's margin
  stays at 10 ps;
- the hand-off timing model's early library keeps the latest output
  slews (run 018), and its output transitions hold within 10 ps only from
  1 to 4 fF of load (11.2 ps off at 8 fF, 32.5 ps at 16 fF, runs 026
  and 029);
- the SRAM power and the SRAM timing rest on the kit's abstract SRAM
  views, and are estimates.

## Use

The test command is `make ci` (CI runs it through `.ci/run`). It runs the
model's self-checks, the four-state simulation, the testbench with coverage
and mutants on the top and the testbench and coverage of the lane where it
stands, the lane flow through placement with its floorplan check, the
negative tests of the project's checks, the scan shift selftest, both
levels' `signoff --early`, the lane's views and the top's synthesis.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff` on each and then the project's own scripts, then the ports ECO
on the routed top with `signoff/fbc_encoder_ports.toml` and the same
scripts on its database, and fails if any of them failed. A project
script that fails under a row of its own name in `signoff/pending` is
reported open. The lane's sign-off and checks run beside the top's build. It
took 2 hours and 10 minutes on this machine in run 021, most of it in the
two detailed routes and the top's DRC and mutants, and 3 hours and 10
minutes with the ports ECO in run 029. The lane and the top
have their own build folders, and the top works from a lane release
(`LANE_RELEASE`, by default `build/lane_release`), so that both can be run
side by side. `SIGNOFF_RECORD=--record` writes the figures to
`runs/signoff.csv`. A release is made in this order: `make signoff
SIGNOFF_RECORD=--record` with no row in `signoff/pending` that the record
clears (sign-off fails a pending row under which nothing fails, run 021),
a commit of `runs/signoff.csv`, a plain `make signoff` from a clean
checkout, and `signoff run CONFIG --release --out DIR` on each level's
databases, the top's configuration being the one that `make signoff`
chose (`signoff/fbc_encoder.toml` when the hold ECO reports `repair none`,
else `signoff/fbc_encoder_eco.toml`) and, from release 1.1,
`signoff/fbc_encoder_ports.toml`. Sign-off refuses `--record` together
with `--release` (run 020).

`make handoff NOTES_TOP_RUN=N NOTES_LANE_RUN=M` builds every hand-off view
from the ports ECO's database and the routed lane into `build/handoff` (GDS, L-shaped LEF, Liberty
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
| `make top-ports-before`, `make top-ports-gds`, `make top-ports-check` | release 1.1's ports ECO: release 1.0's ports measured, the ECO and its GDS, and its ports against the targets on sign-off's parasitics; with `TOP_PORTS_AFTER_ECO=1` (as `make signoff` sets it) the hold ECO's database is taken as built, not made again |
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
