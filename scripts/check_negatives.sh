#!/usr/bin/env bash
# usage: scripts/check_negatives.sh
# LANE_ODB names the placed lane to break, default the flow's. TOP_ODB names a
# placed top to break in place of the synthetic one, and HANDOFF_ODB and
# HANDOFF_GDS a routed top for the hand-off views.
# HANDOFF_DIR names a hand-off folder whose timing model, SDC and SPEF are
# broken as well.
set -uo pipefail

cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/negatives/cases
lane_odb=${LANE_ODB:-build/lane/results/asap7/fbc_lane/base/3_place.odb}
rm -rf "$work"
mkdir -p "$work"
failures=0
start=$SECONDS

for tool in openroad python3 iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $tool not found"
    echo "check_negatives: fail"
    exit 1
  fi
done

miss() {
  printf 'FAIL %-20s %s\n' "$1" "$2"
  failures=$((failures + 1))
}

# passes NAME COMMAND...
passes() {
  local name=$1 status=0
  shift
  "$@" > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    printf 'ok   %-20s passes on the good input\n' "$name"
  else
    miss "$name" "exit $status on the good input, see $work/$name.log"
  fi
}

# fails NAME GOOD PATTERN COMMAND...
# The checks exit with 1 on a failure. A time-out (124) or a crash is no
# failure of the check, even after the expected line, and neither is a line
# that the good input's run already shows.
fails() {
  local name=$1 good=$work/$2.log pattern=$3 status=0 line
  shift 3
  "$@" > "$work/$name.log" 2>&1 || status=$?
  line=$(grep -m 1 -E -- "$pattern" "$work/$name.log")
  if grep -q -E -- "$pattern" "$good"; then
    miss "$name" "the good input shows /$pattern/ already, see $good"
  elif [ "$status" -eq 1 ] && [ -n "$line" ]; then
    printf 'ok   %-20s fails: %s\n' "$name" "$line"
  else
    miss "$name" "exit $status, no line matching /$pattern/, see $work/$name.log"
  fi
}

# bad_odb NAME BREAK BASE
bad_odb() {
  if BASE_ODB=$3 OUT_ODB=$work/$1.odb BREAK=$2 timeout 300 openroad -exit -no_splash \
      scripts/negatives/break_odb.tcl > "$work/$1.build.log" 2>&1 && [ -f "$work/$1.odb" ]; then
    return 0
  fi
  miss "$1" "the bad input was not built, see $work/$1.build.log"
  return 1
}

# the checks as CI runs them
lane_check() {
  LANE_ODB=$1 LANE_CHAINS=2 timeout 300 openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
}
top_check() {
  TOP_ODB=$1 timeout 300 openroad -exit -no_splash -threads 4 scripts/check_top_floorplan.tcl
}
supply_check() {
  CHECK_ODB=$1 timeout 300 openroad -exit -no_splash scripts/check_supply.tcl
}
slvt_check() {
  LANE_ODB=$1 TOP_ODB=$2 timeout 300 openroad -exit -no_splash -threads 4 scripts/slvt_share.tcl
}
sram_check() {
  timeout 300 python3 scripts/sram_power.py "$1"
}
ir_check() {
  timeout 300 python3 scripts/ir_sum.py --lane "$1" --top "$2"
}
x_check() {
  timeout 600 "$1/scripts/xcheck.sh"
}

# lane floorplan and scan
echo "lane: $lane_odb"
passes lane_floorplan lane_check "$lane_odb"
bad_odb lane_utilization utilization "$lane_odb" &&
  fails lane_utilization lane_floorplan '^FAIL utilization [0-9.]+%' lane_check "$work/lane_utilization.odb"
bad_odb lane_macro_halo macro_halo "$lane_odb" &&
  fails lane_macro_halo lane_floorplan '^FAIL [0-9]+ cells inside macro halos' lane_check "$work/lane_macro_halo.odb"
bad_odb lane_scan_chain scan_chain "$lane_odb" &&
  fails lane_scan_chain lane_floorplan '^FAIL chain [0-9]+ does not reach scan_out' lane_check "$work/lane_scan_chain.odb"

# supply connections
passes lane_supply supply_check "$lane_odb"
bad_odb lane_supply_open supply "$lane_odb" &&
  fails lane_supply_open lane_supply '^FAIL 1 of [0-9]+ supply pins not on a supply net' supply_check "$work/lane_supply_open.odb"

# top floorplan
# CI places no top, so a synthetic one stands in unless TOP_ODB names a real one.
if [ -n "${TOP_ODB:-}" ]; then
  top_odb=$TOP_ODB
else
  top_odb=$work/top_synthetic.odb
  OUT_ODB=$top_odb timeout 300 openroad -exit -no_splash scripts/negatives/top_synthetic.tcl > "$work/top_synthetic.build.log" 2>&1 ||
    miss top_synthetic "the synthetic top was not built, see $work/top_synthetic.build.log"
fi
echo "top: $top_odb"
passes top_floorplan top_check "$top_odb"
bad_odb top_channel channel "$top_odb" &&
  fails top_channel top_floorplan '^FAIL channel of 12(\.0+)? um between stacked lanes' top_check "$work/top_channel.odb"
bad_odb top_sensor_halo sensor_halo "$top_odb" &&
  fails top_sensor_halo top_floorplan '^FAIL 1 instances within the sensor halo' top_check "$work/top_sensor_halo.odb"
bad_odb top_high_wire high_wire "$top_odb" &&
  fails top_high_wire top_floorplan '^FAIL 1 signal nets above M7 clk' top_check "$work/top_high_wire.odb"

# spare cells: a plan with a fourth set in the dealer, and a spare that lost its dont_touch
spare_check() {
  SPARE_PLAN=$2 top_check "$1"
}
sed '/^  dealer {$/,/^  }$/s/sets 3$/sets 4/' flow/top/spare_plan.tcl > "$work/spare_plan_dealer.tcl"
fails spare_count top_floorplan '^FAIL spares of dealer: 30 of 40 planned' \
  spare_check "$top_odb" "$work/spare_plan_dealer.tcl"
bad_odb spare_dont_touch spare_dont_touch "$top_odb" &&
  fails spare_dont_touch top_floorplan '^FAIL 1 combinational spares and ties without dont_touch' \
    top_check "$work/spare_dont_touch.odb"

# bumps on the SoC's lattice
# CI builds no floorplan, so the synthetic top with the top grid's M8 and M9
# straps stands in. The plan of release 1.0, each bump on its own net's
# crossing, is no lattice plan, and neither is a lattice plan with one bump
# moved onto its crossing.
bumps_check() {
  timeout 300 python3 scripts/check_bumps.py "$1" "$2" "$work/bumps_check"
}
bumps_odb=$work/bumps_synthetic.odb
if BASE_ODB=$work/top_synthetic.odb OUT_ODB=$bumps_odb timeout 300 openroad -exit -no_splash \
    scripts/negatives/bumps_synthetic.tcl > "$work/bumps_synthetic.build.log" 2>&1 &&
    BUMPS_LATTICE=1 BUMPS_ODB=$bumps_odb BUMPS_OUT=$work/bumps_lattice.toml timeout 300 \
      openroad -exit -no_splash scripts/bumps.tcl >> "$work/bumps_synthetic.build.log" 2>&1 &&
    BUMPS_ODB=$bumps_odb BUMPS_OUT=$work/bumps_crossing.toml timeout 300 \
      openroad -exit -no_splash scripts/bumps.tcl >> "$work/bumps_synthetic.build.log" 2>&1; then
  passes bumps bumps_check "$bumps_odb" "$work/bumps_lattice.toml"
  fails bumps_crossing bumps '^FAIL .*bumps_crossing\.toml differs from the lattice bumps of' \
    bumps_check "$bumps_odb" "$work/bumps_crossing.toml"
  sed '/^# VDD bump centres: /s/^# VDD bump centres: 11\.880 11\.880,/# VDD bump centres: 13.880 13.880,/' \
    "$work/bumps_lattice.toml" > "$work/bumps_off_lattice.toml"
  fails bumps_off_lattice bumps '^FAIL VDD bump at \(13\.880, 13\.880\) is off the lattice' \
    bumps_check "$bumps_odb" "$work/bumps_off_lattice.toml"
else
  miss bumps_synthetic "the synthetic bump floorplan was not built, see $work/bumps_synthetic.build.log"
fi

# the sensor's keep-out file against the top's own keep-out
keepout_check() {
  KEEPOUT_ODB=$1 KEEPOUT_TCL=$2 timeout 300 openroad -exit -no_splash scripts/check_sensor_keepout.tcl
}
passes sensor_keepout keepout_check "$top_odb" views/fbc_sensor_keepout.tcl
sed 's/microns_to_dbu 6\.0/microns_to_dbu 5.0/' views/fbc_sensor_keepout.tcl > "$work/keepout_5um.tcl"
fails keepout_5um sensor_keepout '^FAIL blockages: 1 of the flow.s missing' keepout_check "$top_odb" "$work/keepout_5um.tcl"

# hand-off views
# HANDOFF_ODB and HANDOFF_GDS name a routed top and its GDS. CI routes none,
# so the synthetic top with supply straps and a GDS made for it stand in.
handoff_python=${PYTHON_EXE:-python3}
handoff=$work/handoff
gds_check() {
  HANDOFF_GDS=$1 HANDOFF_ODB=$handoff_odb HANDOFF_DIR=$2 timeout 600 "$handoff_python" scripts/handoff_gds.py
}
abstract_openroad() {
  ABSTRACT_LEF=$1 HANDOFF_ODB=$handoff_odb timeout 600 openroad -exit -no_splash -threads 4 scripts/check_abstract.tcl
}
abstract_klayout() {
  ABSTRACT_LEF=$1 HANDOFF_GDS=$2 HANDOFF_ODB=$handoff_odb timeout 600 "$handoff_python" scripts/check_abstract.py
}
# bad_view NAME BREAK BASE
bad_view() {
  if BREAK=$2 BASE=$3 OUT=$work/$1.${3##*.} HANDOFF_ODB=$handoff_odb timeout 600 "$handoff_python" \
      scripts/negatives/break_handoff.py > "$work/$1.build.log" 2>&1 && [ -f "$work/$1.${3##*.}" ]; then
    return 0
  fi
  miss "$1" "the bad input was not built, see $work/$1.build.log"
  return 1
}
mkdir -p "$handoff"
if ! "$handoff_python" -c 'import klayout.db' > "$work/handoff_python.log" 2>&1; then
  miss handoff "$handoff_python has no klayout module, see $work/handoff_python.log"
elif [ -n "${HANDOFF_ODB:-}" ] && [ -n "${HANDOFF_GDS:-}" ]; then
  handoff_odb=$HANDOFF_ODB
  handoff_gds=$HANDOFF_GDS
  handoff_bumps=${HANDOFF_BUMPS:-signoff/fbc_encoder.bumps.toml}
else
  handoff_odb=$work/handoff_synthetic.odb
  handoff_gds=$work/handoff_synthetic.gds
  handoff_bumps=$work/handoff_synthetic.toml
  synthetic_odb=$work/top_synthetic.odb
  if [ ! -f "$synthetic_odb" ]; then
    OUT_ODB=$synthetic_odb timeout 300 openroad -exit -no_splash scripts/negatives/top_synthetic.tcl > "$work/handoff_synthetic.build.log" 2>&1
  fi
  BASE_ODB=$synthetic_odb OUT_ODB=$handoff_odb OUT_BUMPS=$handoff_bumps timeout 300 openroad -exit -no_splash \
    scripts/negatives/handoff_synthetic.tcl >> "$work/handoff_synthetic.build.log" 2>&1 &&
  HANDOFF_ODB=$handoff_odb OUT_GDS=$handoff_gds timeout 300 "$handoff_python" scripts/negatives/handoff_synthetic.py \
    >> "$work/handoff_synthetic.build.log" 2>&1 ||
    miss handoff_synthetic "the synthetic hand-off top was not built, see $work/handoff_synthetic.build.log"
fi
if [ -f "${handoff_odb:-}" ] && [ -f "${handoff_gds:-}" ]; then
  echo "hand-off: $handoff_odb $handoff_gds"
  passes handoff_gds gds_check "$handoff_gds" "$handoff"
  if HANDOFF_ODB=$handoff_odb HANDOFF_DIR=$handoff HANDOFF_BUMPS=$handoff_bumps timeout 600 \
      openroad -exit -no_splash -threads 4 scripts/handoff_abstract.tcl > "$work/handoff_abstract.build.log" 2>&1 &&
      [ -f "$handoff/fbc_encoder.lef" ]; then
    abstract=$handoff/fbc_encoder.lef
    passes abstract_openroad abstract_openroad "$abstract"
    passes abstract_klayout abstract_klayout "$abstract" "$handoff/fbc_encoder.gds"
    bad_view abstract_obstruction obstruction "$abstract" && {
      fails abstract_obstruction abstract_openroad '^FAIL 0 pin shapes and 1 obstructions in or beyond the notch' \
        abstract_openroad "$work/abstract_obstruction.lef"
      fails abstract_obs_klayout abstract_klayout '^FAIL 1 abstract shapes in the notch .*M3\.OBS' \
        abstract_klayout "$work/abstract_obstruction.lef" "$handoff/fbc_encoder.gds"
    }
    bad_view abstract_pin pin "$abstract" && {
      fails abstract_pin abstract_openroad '^FAIL 1 pin shapes and 0 obstructions in or beyond the notch' \
        abstract_openroad "$work/abstract_pin.lef"
      fails abstract_pin_klayout abstract_klayout '^FAIL [12] abstract shapes in the notch .*M4\.PIN' \
        abstract_klayout "$work/abstract_pin.lef" "$handoff/fbc_encoder.gds"
    }
  else
    miss abstract "the abstract was not built, see $work/handoff_abstract.build.log"
  fi
  bad_view gds_notch gds_notch "$handoff/fbc_encoder.gds" && {
    fails gds_notch handoff_gds '^FAIL 1 shapes in the notch' gds_check "$work/gds_notch.gds" "$work/gds_notch"
    fails gds_notch_klayout abstract_klayout '^FAIL 1 GDS shapes in the notch' \
      abstract_klayout "$handoff/fbc_encoder.lef" "$work/gds_notch.gds"
  }
  bad_view gds_sensor gds_sensor "$handoff/fbc_encoder.gds" &&
    fails gds_sensor handoff_gds '^FAIL cell fbc_sensor present and empty' gds_check "$work/gds_sensor.gds" "$work/gds_sensor"
fi

# SLVT share, whole and by level
passes slvt slvt_check "$lane_odb" "$top_odb"
bad_odb slvt_lane slvt "$lane_odb" &&
  fails slvt_lane slvt '^FAIL whole ' slvt_check "$work/slvt_lane.odb" "$top_odb"
bad_odb slvt_top slvt "$top_odb" &&
  fails slvt_top slvt '^FAIL top ' slvt_check "$lane_odb" "$work/slvt_top.odb"

# SRAM power and IR drop
# No full sign-off run exists in CI, so their outputs are stand-ins.
tables=$work/tables
python3 scripts/negatives/signoff_outputs.py "$tables" > "$work/tables.build.log" 2>&1 ||
  miss tables "the stand-in tables were not built, see $work/tables.build.log"
passes sram_power sram_check "$tables/sram_power_good.tsv"
fails sram_power_over sram_power '^FAIL g_coef_bank\[0\]\S* +fakeram7_128x64 +4\.350 mW' sram_check "$tables/sram_power_over.tsv"
fails sram_power_nan sram_power "^FAIL .*power 'nan' is not a number" sram_check "$tables/sram_power_nan.tsv"
passes ir_sum ir_check "$tables/ir_lane_good.json" "$tables/ir_top_good.json"
fails ir_lane_over ir_sum '^FAIL VDD +lane 1\.250%' ir_check "$tables/ir_lane_over.json" "$tables/ir_top_good.json"
fails ir_no_sensor ir_sum '^FAIL VDD_SENSOR +no figure at the top' ir_check "$tables/ir_lane_good.json" "$tables/ir_top_no_sensor.json"

# flat timing's known unconstrained endpoints
# CI times no flat design, so a stand-in for sta writes each session's
# results from the committed list, and FLAT_CASE breaks them in func.
flat_inputs=$work/flat_inputs
mkdir -p "$flat_inputs"
for name in top.v lane.v top.spef lane.spef; do
  echo stand-in > "$flat_inputs/$name"
done
printf 'chain flops first_flop last_flop scan_out_inverted leaves leaf_steps\n%s\n%s\n' \
  '8 3890 u_lane_port_2.lane_in_data\[6\]$_DFF_P_ u_skid_buffer.wdata\[68\]$_DFF_P_ 0 465 464' \
  '9 364 u_apb_regs.staged_base\[27\]$_SDFFE_PN0P_ u_bus_errors_sync.u_gray_sync.sync_out\[5\]$_SDFF_PN0_ 0 35 34' \
  > "$flat_inputs/chains.rpt"
flat_check() {
  FLAT_CASE=$1 FLAT_UNCONSTRAINED=flow/common/flat_unconstrained.txt FLAT_TOP_CHAINS="$flat_inputs/chains.rpt" \
    timeout 300 python3 scripts/flat_timing.py \
    --sta scripts/negatives/flat_sta.py --platform "$flat_inputs" \
    --top-netlist "$flat_inputs/top.v" --lane-netlist "$flat_inputs/lane.v" \
    --top-spef "$flat_inputs/top.spef" --lane-spef "$flat_inputs/lane.spef" \
    --unconstrained flow/common/flat_unconstrained.txt --top-chains "${2:-$flat_inputs/chains.rpt}" --out "$work/flat_$1"
}
passes flat_timing flat_check good
fails flat_no_chains flat_timing '^ERROR .*No such file' flat_check good "$flat_inputs/missing.rpt"
fails flat_unlisted flat_timing '^ERROR func slow: unconstrained endpoint \S+ is not listed' flat_check unlisted
fails flat_stale flat_timing '^ERROR func slow: listed endpoint \S+ is no longer unconstrained in func' flat_check stale
fails flat_unbounded flat_timing '^ERROR func slow: listed endpoint \S+ is not bounded by a max delay on every path' flat_check unbounded

# integration notes' tables
pin_table() {
  TOP_ODB=$1 TOP_RUN=000 PINS_RST=$2/pins.rst OUTLINE_RST=$2/outline.rst \
    timeout 300 openroad -exit -no_splash -threads 4 scripts/pin_table.tcl
}
notes_figures() {
  TOP_SIGNOFF=$1 LANE_SIGNOFF=$tables/notes_lane TOP_CHAINS=$tables/notes_top_chains.rpt \
    LANE_CHAINS=$tables/notes_lane_chains.rpt BUMPS=$tables/notes_bumps.toml TOP_RUN=000 LANE_RUN=000 \
    NOTES_DIR=$2 timeout 300 python3 scripts/integration_figures.py
}
passes pin_table pin_table "$top_odb" "$work/notes_good"
bad_odb pin_inside pin_inside "$top_odb" &&
  fails pin_inside pin_table '^FAIL s_axis_tvalid at .* is on no edge of the L' pin_table "$work/pin_inside.odb" "$work/notes_pin_inside"
passes notes_figures notes_figures "$tables/notes_top" "$work/notes_good"
fails notes_no_pclk notes_figures '^FAIL .*has no sink rows for pclk' notes_figures "$tables/notes_top_no_pclk" "$work/notes_no_pclk"

# The committed tables must equal the generated ones, so a stale copy fails.
passes notes_current scripts/check_notes.sh "$work/notes_good" "$work/notes_good"
cp -r "$work/notes_good" "$work/notes_stale"
sed -i 's/run 000/run 999/' "$work/notes_stale/insertion.rst"
fails notes_stale notes_current '^FAIL .*insertion\.rst differs from the release run' \
  scripts/check_notes.sh "$work/notes_stale" "$work/notes_good"

# four-state simulation
# xcheck.sh works under the tree that holds it, so each run gets a tree of
# links to the checkout with its own copy of rtl/, and build/checks is left alone.
xcheck_tree() {
  mkdir -p "$1/scripts"
  ln -s "$PWD/scripts/xcheck.sh" "$1/scripts/xcheck.sh"
  for item in design.json tb models tests views; do
    ln -s "$PWD/$item" "$1/$item"
  done
  cp -r rtl "$1/rtl"
}
xcheck_tree "$work/xcheck_good"
passes xcheck x_check "$work/xcheck_good"

# The interrupt status loses its reset, so apb_irq is unknown once the
# interrupts are enabled.
xcheck_tree "$work/xcheck_reset"
regs=$work/xcheck_reset/rtl/fbc_apb_regs.sv
reset_line="      irq_status_q <= '0;"
if [ "$(grep -c -x -F -- "$reset_line" "$regs")" -eq 1 ]; then
  grep -v -x -F -- "$reset_line" "$regs" > "$regs.new" && mv "$regs.new" "$regs"
  fails xcheck_reset xcheck '^apb_irq +FAIL +unknown' x_check "$work/xcheck_reset"
else
  miss xcheck_reset "rtl/fbc_apb_regs.sv has no single line '$reset_line' to remove"
fi

# reset to output table
# A corner whose table holds no path from a gated reset, a row that names no
# register, and a registered reset that reaches an output must each fail.
reset_table() {
  timeout 60 python3 flow/handoff/reset_table.py --run 000 --gated rst_n $3 --out "$work/$1.rst" \
    "SS:$2" "TT:$2" "FF:$2"
}
header='reset\toutput\tedge\tthrough\tmin_ps\tmax_ps\n'
printf "${header}rst_n\ts_axis_tready\tfall\tu_core_reset_sync.stage2\t250.00\t290.00\npresetn\tapb_irq\tfall\tu_apb_reset_sync.stage2\t150.00\t170.00\n" \
  > "$work/resets_good.tsv"
printf "$header" > "$work/resets_none.tsv"
printf "${header}rst_n\ts_axis_tready\tfall\t\t250.00\t290.00\npresetn\tapb_irq\tfall\tu_apb_reset_sync.stage2\t150.00\t170.00\n" \
  > "$work/resets_unnamed.tsv"
passes reset_table reset_table resets_good "$work/resets_good.tsv" "--gated presetn"
fails reset_table_none reset_table '^FAIL rst_n reaches no output' reset_table resets_none "$work/resets_none.tsv" "--gated presetn"
fails reset_table_unnamed reset_table '^FAIL .*row without the register it crosses' \
  reset_table resets_unnamed "$work/resets_unnamed.tsv" "--gated presetn"
fails reset_table_registered reset_table '^FAIL presetn reaches an output without a clock edge' \
  reset_table resets_registered "$work/resets_good.tsv" "--registered presetn"

# timing model against the routed block
# CI builds no model, so stand-in port tables are compared. HANDOFF_DIR,
# naming a folder that make handoff-model-compare and handoff-netlist have
# filled, adds the real cases: the slow model with one clock to output arc
# 10% slower, the written func SDC with the pixel budget raised, and the
# slow SPEF with one resistor cut out.
compare_check() {
  timeout 300 python3 flow/handoff/compare_ports.py --tolerance 10 --report "$work/$1.rpt" "${@:2}"
}
model_tables=$work/model_tables
python3 scripts/negatives/model_cases.py tables "$model_tables" > "$work/model_tables.build.log" 2>&1 ||
  miss model_tables "the stand-in tables were not built, see $work/model_tables.build.log"
passes model_compare compare_check model_compare "SS:$model_tables/block_SS.tsv:$model_tables/model_SS.tsv"
fails model_late model_compare '^FAIL SS arrival_max differs by \+12\.00 ps at m_axi_wdata\[0\]' \
  compare_check model_late "SS:$model_tables/block_SS.tsv:$model_tables/model_late_SS.tsv"
fails model_missing model_compare '^FAIL SS 1 values on one side only: s_axis_tvalid' \
  compare_check model_missing "SS:$model_tables/block_SS.tsv:$model_tables/model_missing_SS.tsv"
fails model_early model_compare '^FAIL SS arrival_min differs by -20\.00 ps at m_axi_wdata\[0\]' \
  compare_check model_early "SS:$model_tables/block_SS.tsv:$model_tables/model_early_SS.tsv"
fails model_slew model_compare '^FAIL SS slew_max differs by \+15\.00 ps at s_axis_tready' \
  compare_check model_slew "SS:$model_tables/block_SS.tsv:$model_tables/model_slew_SS.tsv"

# The load sweep reports a miss away from the model's own load, but a point
# that cannot be read fails it.
sweep_check() {
  timeout 300 python3 flow/handoff/sweep_ports.py --tolerance 10 --nominal load=4 --report "$work/$1.rpt" \
    $(for load in 2 4 8; do echo "SS:load:$load:$model_tables/block_SS.tsv:$model_tables/model_SS_load$load.tsv"; done) "${@:2}"
}
passes model_sweep sweep_check model_sweep
fails model_sweep_unread model_sweep '^FAIL SS load 16 fF: .*model_SS_load16\.tsv: no port table' \
  sweep_check model_sweep_unread "SS:load:16:$model_tables/block_SS.tsv:$model_tables/model_SS_load16.tsv"

if [ -n "${HANDOFF_DIR:-}" ]; then
  echo "model: $HANDOFF_DIR"
  handoff_env=(HANDOFF_ROOT=$PWD HANDOFF_WORK=$work LANE_RELEASE=${HANDOFF_LANE:-build/lane_release} HANDOFF_CORNER=SS)

  # wrapper_check FOLDER MODEL NAME: the wrapper's table from MODEL and the
  # early model against the block's
  wrapper_check() {
    env "${handoff_env[@]}" COMPARE_SIDE=model COMPARE_DIR="$1" MODEL_LIB="$2" MODEL_LIB_EARLY="$HANDOFF_DIR/fbc_encoder_SS_early.lib" \
      timeout 300 sta -exit -no_splash -threads 4 flow/handoff/port_timing.tcl &&
      compare_check "$3" --ungated rst_n --ungated presetn "SS:$HANDOFF_DIR/work/model/compare/block_SS.tsv:$1/model_SS.tsv"
  }
  for case in model_good model_scaled; do
    mkdir -p "$work/$case"
    cp "$HANDOFF_DIR/work/model/compare/fbc_encoder_wrapper.v" "$HANDOFF_DIR/work/model/compare/fbc_encoder_wrapper_SS.sdc" "$work/$case/"
  done
  passes model_real wrapper_check "$work/model_good" "$HANDOFF_DIR/fbc_encoder_SS.lib" model_real
  if python3 scripts/negatives/model_cases.py scale "$HANDOFF_DIR/fbc_encoder_SS.lib" "$work/fbc_encoder_SS_scaled.lib" \
      'm_axi_wdata[5]' 1.1 > "$work/model_scaled.build.log" 2>&1; then
    fails model_scaled model_real '^FAIL SS arrival_max differs by \+[0-9.]+ ps at m_axi_wdata\[5\]' \
      wrapper_check "$work/model_scaled" "$work/fbc_encoder_SS_scaled.lib" model_scaled
  else
    miss model_scaled "the scaled model was not built, see $work/model_scaled.build.log"
  fi

  # read_back_check SDC [SPEF]: the SDC on the netlist at SS, against the slacks it was written with
  read_back_check() {
    env "${handoff_env[@]}" SDC_NETLIST="$HANDOFF_DIR/fbc_encoder.v" SDC_TOP=fbc_encoder \
      SDC_SPEF_SS="${2:-$HANDOFF_DIR/fbc_encoder_SS.spef}" SDC_OUT="$1" \
      timeout 300 sta -exit -no_splash -threads 4 flow/handoff/read_back.tcl
  }
  cp "$HANDOFF_DIR/fbc_encoder_func.sdc" "$work/fbc_encoder_func.sdc"
  cp "$HANDOFF_DIR/work/model/fbc_encoder_func.sdc.slacks" "$work/fbc_encoder_func.sdc.slacks"
  sed 's/^set_input_delay 500\.0000 /set_input_delay 900.0000 /' "$HANDOFF_DIR/fbc_encoder_func.sdc" > "$work/fbc_encoder_func_late.sdc"
  cp "$work/fbc_encoder_func.sdc.slacks" "$work/fbc_encoder_func_late.sdc.slacks"
  passes sdc_read_back read_back_check "$work/fbc_encoder_func.sdc"
  fails sdc_budget sdc_read_back '^FAIL fbc_encoder_func_late\.sdc worst setup' read_back_check "$work/fbc_encoder_func_late.sdc"
  if python3 scripts/negatives/model_cases.py spef "$HANDOFF_DIR/fbc_encoder_SS.spef" "$work/fbc_encoder_SS_cut.spef" \
      > "$work/spef_cut.build.log" 2>&1; then
    fails spef_cut sdc_read_back 'read_checked_spef: 1 drivers only partly annotated' \
      read_back_check "$work/fbc_encoder_func.sdc" "$work/fbc_encoder_SS_cut.spef"
  else
    miss spef_cut "the cut SPEF was not built, see $work/spef_cut.build.log"
  fi

  # reset_check GATED REGISTERED SPEF: the reset delays of the routed top at SS
  reset_check() {
    env "${handoff_env[@]}" TOP_ODB="${HANDOFF_ODB:-build/top/eco/7_eco.odb}" TOP_SDC=flow/top/fbc_encoder.sdc \
      RESETS_GATED="$1" RESETS_REGISTERED="$2" TOP_SPEF="$3" RESET_TABLE="$work/resets_SS.tsv" \
      timeout 300 openroad -exit -no_splash -threads 4 flow/handoff/reset_outputs.tcl
  }
  passes reset_outputs reset_check "rst_n presetn" "" "$HANDOFF_DIR/fbc_encoder_SS.spef"
  # presetn reaches the APB outputs through its synchronizer's clear, so as a
  # registered reset it fails
  fails reset_presetn reset_outputs 'reset_outputs: presetn reaches [0-9]+ output edges at SS without a clock edge' \
    reset_check rst_n presetn "$HANDOFF_DIR/fbc_encoder_SS.spef"
  if [ -f "$work/fbc_encoder_SS_cut.spef" ]; then
    fails reset_spef_cut reset_outputs 'read_checked_spef: 1 drivers only partly annotated' \
      reset_check "rst_n presetn" "" "$work/fbc_encoder_SS_cut.spef"
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "check_negatives: $failures failures, $((SECONDS - start)) s"
  exit 1
fi
echo "check_negatives: pass, every check failed on its bad input, $((SECONDS - start)) s"
