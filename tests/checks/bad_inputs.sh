#!/bin/bash
# ==============================================================================
#  bad_inputs.sh  Project checks run once on planted bad inputs
# ==============================================================================

set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: tests/checks/bad_inputs.sh BUILD OUTPUT [HANDOFF]"
  echo "BUILD holds flow/ of a routed run, HANDOFF defaults to BUILD/flow/handoff"
  exit 2
fi

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath "$1")
output=$(realpath -m "$2")
source_handoff=$(realpath -m "${3:-$build/flow/handoff}")
flow=$build/flow
threads=${THREADS:-4}
python=${PYTHON:-python3}
openroad=${OPENROAD:-openroad}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

needed="$flow/final.odb $flow/final.v $flow/synth.v $flow/views"
for corner in $corners; do
  needed="$needed $flow/handoff/stint_fde_$corner.spef"
done
for name in stint_fde.gds stint_fde.lef stint_fde.v crossing_skew.rpt func.sdc scan.sdc; do
  needed="$needed $source_handoff/$name"
done
for corner in $corners; do
  needed="$needed $source_handoff/stint_fde_$corner.spef"
  needed="$needed $source_handoff/stint_fde_func_$corner.lib $source_handoff/stint_fde_scan_$corner.lib"
done
for path in $needed; do
  if [ ! -e "$path" ]; then
    echo "missing input $path"
    exit 2
  fi
done
mkdir -p "$output"
cd "$repo" || exit 2

# ------------------------------------------------------------------------------
#  Verdicts
# ------------------------------------------------------------------------------

cases=0
missed=0
status=0

# A case passes when the check exits non-zero and its log holds the expected
# failure line.
run() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  ("$@") > "$log" 2>&1
  status=$?
}

judge() {
  local seen
  cases=$((cases + 1))
  seen=$(grep -m 1 -E -- "$4" "$3" | sed -e 's/^ *//' | cut -c 1-110)
  if [ "$status" -ne 0 ] && [ -n "$seen" ]; then
    printf '%-14s %-40s failed as expected: %s\n' "$1" "$2" "$seen"
  else
    printf '%-14s %-40s NOT SEEN: exit status %s, log %s\n' "$1" "$2" "$status" "$3"
    missed=$((missed + 1))
  fi
}

# A bad input that could not be made, or that equals its source, counts as
# a miss.
made() {
  if [ -s "$4" ] && ! cmp -s "$3" "$4"; then
    return 0
  fi
  cases=$((cases + 1))
  missed=$((missed + 1))
  printf '%-14s %-40s NOT MADE: %s\n' "$1" "$2" "$4"
  return 1
}

# a copy of the working tree, without build and git
copy_repo() {
  rm -rf "$1"
  mkdir -p "$1"
  tar -C "$repo" --exclude=./build --exclude=./.git -cf - . | tar -C "$1" -xf -
}

# ------------------------------------------------------------------------------
#  Bad databases
# ------------------------------------------------------------------------------

databases=$output/databases
mkdir -p "$databases"
cat > "$databases/edit.tcl" << 'EOF'
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set out $::env(BAD_DB)

# south tap at a delay buffer of the smallest drive. On the spine of run
# r23 the smallest clock buffer (clkbuf_1) there raised the skew at tt to
# 0.596 ns only, under the limit, so that plant was no longer a bad input.
set tap [$block findInst clock_tap_south_5]
set strong [$tap getMaster]
$tap swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
write_db $out/slow_tap.odb
$tap swapMaster $strong

# decision store turned
set macro [$block findInst u_dec.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MX
write_db $out/turned_macro.odb
$macro setOrient R0

# lockup latch between clk_smp and clk_eq left out of its chain
set latch [$block findInst scan_lockup_3_0]
set before [[$latch findITerm D] getNet]
set after [[$latch findITerm Q] getNet]
[$latch findITerm D] disconnect
foreach iterm [$after getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $before
  }
}
write_db $out/no_lockup.odb
EOF
run "$databases/edit.log" env FINAL_DB="$flow/final.odb" BAD_DB="$databases" \
    $openroad -no_init -no_splash -exit "$databases/edit.tcl"

# ------------------------------------------------------------------------------
#  Floorplan and scan targets
# ------------------------------------------------------------------------------

logs=$output/floorplan
if made floorplan "u_dec macro turned to MX" "$flow/final.odb" "$databases/turned_macro.odb"; then
  run "$logs/turned_macro.log" $openroad -python -no_splash -exit scripts/check_floorplan.py \
      "$databases/turned_macro.odb" flow/settings.mk
  judge floorplan "u_dec macro turned to MX" "$logs/turned_macro.log" "^FAIL +macro orientation"
fi

if made floorplan "lockup latch scan_lockup_3_0 bypassed" "$flow/final.odb" "$databases/no_lockup.odb"; then
  run "$logs/no_lockup.log" $openroad -python -no_splash -exit scripts/check_floorplan.py \
      "$databases/no_lockup.odb" flow/settings.mk
  judge floorplan "lockup latch scan_lockup_3_0 bypassed" "$logs/no_lockup.log" "^FAIL +scan chains.*without a lockup"
fi

sed -e 's/^export CORE_UTILIZATION .*/export CORE_UTILIZATION     = 50/' flow/settings.mk > "$logs/utilization.mk"
if made floorplan "settings at 50 % utilization" flow/settings.mk "$logs/utilization.mk"; then
  run "$logs/utilization.log" $openroad -python -no_splash -exit scripts/check_floorplan.py \
      "$flow/final.odb" "$logs/utilization.mk"
  judge floorplan "settings at 50 % utilization" "$logs/utilization.log" "^FAIL +starting utilization"
fi

run "$logs/missing.log" $openroad -python -no_splash -exit scripts/check_floorplan.py \
    "$databases/missing.odb" flow/settings.mk
judge floorplan "database missing" "$logs/missing.log" "^ERROR +FileNotFoundError: no readable database"

# ------------------------------------------------------------------------------
#  Clock reports and crossing skew
# ------------------------------------------------------------------------------

# The real build passes both at tt, so that corner shows the planted fault.
spef=$flow/handoff/stint_fde_tt_025C_1v80.spef
logs=$output/clock
if made clock_report "south tap at clkdlybuf4s50_1, func tt" "$flow/final.odb" "$databases/slow_tap.odb"; then
  run "$logs/slow_tap.log" env CLOCK_DB="$databases/slow_tap.odb" CLOCK_MODE=func CLOCK_CORNER=tt_025C_1v80 \
      CLOCK_SPEF="$spef" CLOCK_VIEWS="$flow/views" CLOCK_REPORT="$logs/slow_tap.rpt.new" \
      $openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_report.tcl
  judge clock_report "south tap at clkdlybuf4s50_1, func tt" "$logs/slow_tap.log" "skew [0-9.]+ ns over 0.6 ns"
fi

run "$logs/missing_spef.log" env CLOCK_DB="$flow/final.odb" CLOCK_MODE=func CLOCK_CORNER=tt_025C_1v80 \
    CLOCK_SPEF="$logs/missing.spef" CLOCK_VIEWS="$flow/views" CLOCK_REPORT="$logs/missing_spef.rpt.new" \
    $openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_report.tcl
judge clock_report "SPEF missing, func tt" "$logs/missing_spef.log" "^(\[ERROR|Error)"

logs=$output/crossing
if made crossing_skew "south tap at clkdlybuf4s50_1, func tt" "$flow/final.odb" "$databases/slow_tap.odb"; then
  run "$logs/slow_tap.log" env CROSSING_DB="$databases/slow_tap.odb" CROSSING_MODE=func \
      CROSSING_CORNER=tt_025C_1v80 CROSSING_SPEF="$spef" CROSSING_REPORT="$logs/slow_tap.rpt" \
      FLOW_VIEWS="$flow/views" $openroad -no_init -no_splash -threads "$threads" -exit scripts/crossing_skew.tcl
  judge crossing_skew "south tap at clkdlybuf4s50_1, func tt" "$logs/slow_tap.log" "skew -?[0-9.]+ ns over 0.6 ns"
fi

run "$logs/missing_spef.log" env CROSSING_DB="$flow/final.odb" CROSSING_MODE=func \
    CROSSING_CORNER=tt_025C_1v80 CROSSING_SPEF="$logs/missing.spef" CROSSING_REPORT="$logs/missing_spef.rpt" \
    FLOW_VIEWS="$flow/views" $openroad -no_init -no_splash -threads "$threads" -exit scripts/crossing_skew.tcl
judge crossing_skew "SPEF missing, func tt" "$logs/missing_spef.log" "CROSSING_SPEF: cannot read"

# ------------------------------------------------------------------------------
#  Regeneration loop
# ------------------------------------------------------------------------------

# A pass 2 forward frame 219 clk_smp cycles late would make the 70-cycle
# loop 289 cycles long, but it breaks the schedule, and the sequencer's own
# assertion stops the bench first. A probe that stamps the pass 2 input 219
# cycles late reaches the limit itself.
logs=$output/loop
copy_repo "$output/repo_loop"
sed -e 's/young == 12.(FORWARD_2 - FEED_DEPTH - 1)/young == 12'"'"'(FORWARD_2 - FEED_DEPTH - 1 + 219)/' \
    rtl/fde_sequencer.sv > "$output/repo_loop/rtl/fde_sequencer.sv"
if made check_loop "pass 2 forward frame 219 cycles late" rtl/fde_sequencer.sv "$output/repo_loop/rtl/fde_sequencer.sv"; then
  run "$logs/late_pass2.log" bash -c "cd '$output/repo_loop' && $python scripts/check_loop.py --build '$logs/late_pass2' --jobs 4"
  judge check_loop "pass 2 forward frame 219 cycles late" "$logs/late_pass2.log" "^FAIL: loop_bench exited with 1"
fi

copy_repo "$output/repo_probe"
sed -e 's/"LOOP input %0.3f %0d", \$realtime,/"LOOP input %0.3f %0d", $realtime + 219 * 12.5,/' \
    tests/gate/loop_probe.sv > "$output/repo_probe/tests/gate/loop_probe.sv"
if made check_loop "pass 2 input stamped 219 cycles late" tests/gate/loop_probe.sv "$output/repo_probe/tests/gate/loop_probe.sv"; then
  run "$logs/late_stamp.log" bash -c "cd '$output/repo_probe' && $python scripts/check_loop.py --build '$logs/late_stamp' --jobs 4"
  judge check_loop "pass 2 input stamped 219 cycles late" "$logs/late_stamp.log" "blocks over 288 clk_smp cycles"
fi

mkdir -p "$logs/bin"
ln -sf "$($python -c 'import sys; print(sys.executable)')" "$logs/bin/python3"
run "$logs/no_verilator.log" env PATH="$logs/bin" python3 scripts/check_loop.py --build "$logs/no_verilator" --jobs 4
judge check_loop "no verilator on PATH" "$logs/no_verilator.log" "^FAIL: verilator is not on PATH"

# ------------------------------------------------------------------------------
#  Gate-level simulations
# ------------------------------------------------------------------------------

gate=$output/gate
mkdir -p "$gate"

perl -0pe 's/(\\u_registers\.irq_(status|enable)\[0\]\S* +\([^;]*?)\.RESET_B\([^)]*\)/$1.RESET_B(1\x27b1)/g' \
    "$flow/final.v" > "$gate/unreset_irq.v"
if made gate_reset "irq_status[0], irq_enable[0] unreset" "$flow/final.v" "$gate/unreset_irq.v"; then
  run "$gate/unreset_irq.log" $python tests/gate/run_reset.py "$gate/unreset_irq.v" --build "$gate/reset_unreset_irq"
  judge gate_reset "irq_status[0], irq_enable[0] unreset" "$gate/unreset_irq.log" "^ERROR .*irq is x"
fi

perl -0pe 's/sky130_fd_sc_hd__sdfrbp_2 (\\u_clocks\.phase\[0\]\S* +\([^;]*?)\.RESET_B\(/sky130_fd_sc_hd__sdfsbp_2 $1.SET_B(/' \
    "$flow/final.v" > "$gate/phase_set.v"
if made gate_phase "phase[0] set by reset, not cleared" "$flow/final.v" "$gate/phase_set.v"; then
  run "$gate/phase_set.log" $python tests/gate/run_phase.py "$gate/phase_set.v" --build "$gate/phase_phase_set" --jobs 3
  judge gate_phase "phase[0] set by reset, not cleared" "$gate/phase_set.log" "phase cases did not pass"
fi

perl -0pe 's/(\\u_clocks\.phase\[1\]\S* +\([^;]*?)\.SCE\([^)]*\)/$1.SCE(1\x27b0)/' "$flow/final.v" > "$gate/sce_low.v"
if made gate_scan "SCE of phase[1] tied low" "$flow/final.v" "$gate/sce_low.v"; then
  run "$gate/sce_low.log" $python tests/gate/run_scan.py "$gate/sce_low.v" --build "$gate/scan_sce_low" --jobs 3
  judge gate_scan "SCE of phase[1] tied low" "$gate/sce_low.log" "^SCAN ERROR: chain [0-7]"
fi

perl -0pe 's/(\\u_dec\.u_macro +\([^;]*?)\.csb1\([^)]*\)/$1.csb1(1\x27b0)/' "$flow/final.v" > "$gate/csb_low.v"
if made gate_scan "csb1 of u_dec tied low" "$flow/final.v" "$gate/csb_low.v"; then
  run "$gate/csb_low.log" $python tests/gate/run_scan.py "$gate/csb_low.v" --build "$gate/scan_csb_low" --jobs 3
  judge gate_scan "csb1 of u_dec tied low" "$gate/csb_low.log" "^SRAM accesses during shift: [1-9]"
fi

# The latch becomes a buffer, so the chain keeps its length and only the
# delayed branch shows the missing latch.
perl -0pe 's{sky130_fd_sc_hd__dlxtn_\d+ (scan_lockup_3_0\s+)\(([^;]*?)\);}{my ($name, $body) = ($1, $2);
    my ($d) = $body =~ /\.D\(([^)]*)\)/; my ($q) = $body =~ /\.Q\(([^)]*)\)/;
    "sky130_fd_sc_hd__buf_1 $name(.A($d),\n    .X($q));"}e' "$flow/final.v" > "$gate/no_lockup.v"
if made gate_scan "lockup latch scan_lockup_3_0 a buffer" "$flow/final.v" "$gate/no_lockup.v"; then
  run "$gate/no_lockup.log" $python tests/gate/run_scan.py "$gate/no_lockup.v" --build "$gate/scan_no_lockup" --jobs 3
  judge gate_scan "lockup latch scan_lockup_3_0 a buffer" "$gate/no_lockup.log" \
      "^SCAN ERROR: chain 3: [0-9]+ flops traced, pattern back after"
fi

run "$gate/unstitched.log" $python tests/gate/run_scan.py "$flow/synth.v" --build "$gate/scan_unstitched"
judge gate_scan "synthesized netlist, no chains" "$gate/unstitched.log" "^FAIL: .*(chain|scan flop)"

# ------------------------------------------------------------------------------
#  Hand-off read-back
# ------------------------------------------------------------------------------

# Each case is a folder of links to the given views with one view replaced.
handoff=$output/handoff
handoff_case() {
  rm -rf "$handoff/$1"
  mkdir -p "$handoff/$1"
  for path in "$source_handoff"/*; do
    ln -s "$path" "$handoff/$1/"
  done
  rm -f "$handoff/$1/$2"
}

check_handoff() {
  run "$handoff/$1.log" $python scripts/check_handoff.py --handoff "$handoff/$1" --views "$flow/views" \
      --report "$handoff/$1.rpt" --logs "$handoff/$1.logs" --jobs "$threads"
}

handoff_case missing_spef stint_fde_tt_025C_1v80.spef
check_handoff missing_spef
judge check_handoff "tt SPEF missing" "$handoff/missing_spef.log" "FAIL: missing stint_fde_tt_025C_1v80.spef"

handoff_case short_spef stint_fde_ss_100C_1v60.spef
head -c 60000000 "$source_handoff/stint_fde_ss_100C_1v60.spef" > "$handoff/short_spef/stint_fde_ss_100C_1v60.spef"
if made check_handoff "ss SPEF cut at 60 MB" "$source_handoff/stint_fde_ss_100C_1v60.spef" "$handoff/short_spef/stint_fde_ss_100C_1v60.spef"; then
  check_handoff short_spef
  judge check_handoff "ss SPEF cut at 60 MB" "$handoff/short_spef.log" "FAIL: .*stint_fde_ss_100C_1v60.spef"
fi

handoff_case no_pin stint_fde_func_ss_100C_1v60.lib
awk '/^    pin\("irq"\) \{/ {skip = 1} !skip {print} skip && /^    \}$/ {skip = 0}' \
    "$source_handoff/stint_fde_func_ss_100C_1v60.lib" > "$handoff/no_pin/stint_fde_func_ss_100C_1v60.lib"
if made check_handoff "func ss Liberty without pin irq" "$source_handoff/stint_fde_func_ss_100C_1v60.lib" "$handoff/no_pin/stint_fde_func_ss_100C_1v60.lib"; then
  check_handoff no_pin
  judge check_handoff "func ss Liberty without pin irq" "$handoff/no_pin.log" "FAIL: .*ports missing, such as.*irq"
fi

handoff_case slow_copy stint_fde_func_ff_n40C_1v95.lib
cp "$source_handoff/stint_fde_func_ss_100C_1v60.lib" "$handoff/slow_copy/stint_fde_func_ff_n40C_1v95.lib"
if made check_handoff "func ff Liberty a copy of ss" "$source_handoff/stint_fde_func_ff_n40C_1v95.lib" "$handoff/slow_copy/stint_fde_func_ff_n40C_1v95.lib"; then
  check_handoff slow_copy
  judge check_handoff "func ff Liberty a copy of ss" "$handoff/slow_copy.log" "FAIL: .*stint_fde_func_ff_n40C_1v95.lib"
fi

# The trap of a view written with all corners loaded: the fast corner's
# name and conditions over the slow corner's delays.
handoff_case slow_delays stint_fde_func_ff_n40C_1v95.lib
sed -e 's/^library (stint_fde_func_ss_100C_1v60)/library (stint_fde_func_ff_n40C_1v95)/' \
    -e 's/^\(  nom_temperature *: \)100.0;/\1-40.0;/' \
    -e 's/^\(  nom_voltage *: \)1.60;/\11.95;/' \
    -e 's/^\(  voltage_map (VDD, \)1.60);/\11.95);/' \
    "$source_handoff/stint_fde_func_ss_100C_1v60.lib" > "$handoff/slow_delays/stint_fde_func_ff_n40C_1v95.lib"
if made check_handoff "func ff Liberty with ss delays" "$source_handoff/stint_fde_func_ff_n40C_1v95.lib" "$handoff/slow_delays/stint_fde_func_ff_n40C_1v95.lib"; then
  check_handoff slow_delays
  judge check_handoff "func ff Liberty with ss delays" "$handoff/slow_delays.log" "FAIL: [0-9]+ arcs not slower at ss than at tt"
fi

handoff_case short_summary crossing_skew.rpt
awk '/^crossing skew of/ {session++} session != 6' "$source_handoff/crossing_skew.rpt" > "$handoff/short_summary/crossing_skew.rpt"
if made check_handoff "crossing summary without scan ff" "$source_handoff/crossing_skew.rpt" "$handoff/short_summary/crossing_skew.rpt"; then
  check_handoff short_summary
  judge check_handoff "crossing summary without scan ff" "$handoff/short_summary.log" "FAIL: 5 sessions with 5 verdicts"
fi

# The func tt session of the summary replaced by the failing one above
handoff_case failed_summary crossing_skew.rpt
awk '/^crossing skew of/ {session++} session != 2' "$source_handoff/crossing_skew.rpt" > "$handoff/failed_summary/crossing_skew.rpt"
cat "$output/crossing/slow_tap.rpt" >> "$handoff/failed_summary/crossing_skew.rpt"
if made check_handoff "crossing summary with a FAIL session" "$source_handoff/crossing_skew.rpt" "$handoff/failed_summary/crossing_skew.rpt"; then
  check_handoff failed_summary
  judge check_handoff "crossing summary with a FAIL session" "$handoff/failed_summary.log" "FAIL: .*crossing|crossing_skew.rpt +python +[0-9.]+ +FAIL"
fi

handoff_case lef_no_pin stint_fde.lef
awk '/^ *PIN irq *$/ {skip = 1} !skip {print} skip && /^ *END irq *$/ {skip = 0}' \
    "$source_handoff/stint_fde.lef" > "$handoff/lef_no_pin/stint_fde.lef"
if made check_handoff "abstract without pin irq" "$source_handoff/stint_fde.lef" "$handoff/lef_no_pin/stint_fde.lef"; then
  check_handoff lef_no_pin
  judge check_handoff "abstract without pin irq" "$handoff/lef_no_pin.log" "FAIL: 1 ports of the netlist without a pin, such as irq"
fi

handoff_case antenna_zero stint_fde.lef
sed -e '/^ *PIN s_axis_tvalid *$/,/^ *END s_axis_tvalid *$/ s/\(ANTENNA[A-Z]*AREA\) [0-9.]*/\1 0.0/' \
    "$source_handoff/stint_fde.lef" > "$handoff/antenna_zero/stint_fde.lef"
if made check_handoff "antenna areas of s_axis_tvalid at 0" "$source_handoff/stint_fde.lef" "$handoff/antenna_zero/stint_fde.lef"; then
  check_handoff antenna_zero
  judge check_handoff "antenna areas of s_axis_tvalid at 0" "$handoff/antenna_zero.log" \
      "FAIL: 1 connected pins without an antenna area above zero, such as s_axis_tvalid"
fi

cat > "$handoff/unlabel.py" << 'EOF'
import os

import klayout.db

layout = klayout.db.Layout()
layout.read(os.environ["GDS_INPUT"])
top = layout.top_cell()
removed = 0
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in list(shapes.each(klayout.db.Shapes.STexts)):
        if shape.text_string == os.environ["GDS_LABEL"]:
            shapes.erase(shape)
            removed += 1
print(f"{removed} labels {os.environ['GDS_LABEL']} removed")

# KLayout's context cell would be a second top cell.
options = klayout.db.SaveLayoutOptions()
options.write_context_info = False
layout.write(os.environ["GDS_OUTPUT"], options)
EOF
handoff_case gds_no_label stint_fde.gds
run "$handoff/gds_no_label.edit.log" env GDS_INPUT="$source_handoff/stint_fde.gds" \
    GDS_OUTPUT="$handoff/gds_no_label/stint_fde.gds" GDS_LABEL=irq $python "$handoff/unlabel.py"
if made check_handoff "GDS without the label of irq" "$source_handoff/stint_fde.gds" "$handoff/gds_no_label/stint_fde.gds"; then
  check_handoff gds_no_label
  judge check_handoff "GDS without the label of irq" "$handoff/gds_no_label.log" \
      "FAIL: 1 pins of the abstract without a label on their shape, such as \['irq'\]"
fi

handoff_case sdc_environment scan.sdc
cp "$source_handoff/scan.sdc" "$handoff/sdc_environment/scan.sdc"
echo 'set lib_folder $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib' >> "$handoff/sdc_environment/scan.sdc"
if made check_handoff "scan.sdc reads PDK_ROOT" "$source_handoff/scan.sdc" "$handoff/sdc_environment/scan.sdc"; then
  check_handoff sdc_environment
  judge check_handoff "scan.sdc reads PDK_ROOT" "$handoff/sdc_environment.log" "FAIL: line [0-9]+ reads an environment variable"
fi

handoff_case sdc_unsigned func.sdc
grep -v '^#  Written by' "$source_handoff/func.sdc" > "$handoff/sdc_unsigned/func.sdc"
if made check_handoff "func.sdc without its generator line" "$source_handoff/func.sdc" "$handoff/sdc_unsigned/func.sdc"; then
  check_handoff sdc_unsigned
  judge check_handoff "func.sdc without its generator line" "$handoff/sdc_unsigned.log" "FAIL: no line names the generator"
fi

# ------------------------------------------------------------------------------
#  Generated files, model and RTL tests
# ------------------------------------------------------------------------------

logs=$output/tests

copy_repo "$output/repo_vectors"
sed -e '2s/4$/5/' tests/cases/main/expected.hex > "$output/repo_vectors/tests/cases/main/expected.hex"
if made check_vectors "one expected output word changed" tests/cases/main/expected.hex "$output/repo_vectors/tests/cases/main/expected.hex"; then
  run "$logs/vectors.log" bash -c "cd '$output/repo_vectors' && $python model/generate_vectors.py --check"
  judge check_vectors "one expected output word changed" "$logs/vectors.log" "^differs from the generator"
  run "$logs/model.log" bash -c "cd '$output/repo_vectors' && $python -m pytest -q -p no:cacheprovider model/test_model.py"
  judge model_test "one expected output word changed" "$logs/model.log" "^FAILED .*test_vectors_match_generator"
fi

copy_repo "$output/repo_twiddle"
sed -e '0,/twiddle = 32.h0000_4000;/s//twiddle = 32'"'"'h0000_4001;/' rtl/fde_twiddle_rom.sv \
    > "$output/repo_twiddle/rtl/fde_twiddle_rom.sv"
if made gen_twiddle "twiddle of point 0 changed" rtl/fde_twiddle_rom.sv "$output/repo_twiddle/rtl/fde_twiddle_rom.sv"; then
  run "$logs/twiddle.log" bash -c "cd '$output/repo_twiddle' && $python scripts/gen_twiddle.py --check"
  judge gen_twiddle "twiddle of point 0 changed" "$logs/twiddle.log" "is not up to date"
fi

copy_repo "$output/repo_reciprocal"
sed -e "s/8'd0   : value = 15'd32704;/8'd0   : value = 15'd32705;/" rtl/fde_reciprocal.sv \
    > "$output/repo_reciprocal/rtl/fde_reciprocal.sv"
if made gen_reciprocal "reciprocal of index 0 changed" rtl/fde_reciprocal.sv "$output/repo_reciprocal/rtl/fde_reciprocal.sv"; then
  run "$logs/reciprocal.log" bash -c "cd '$output/repo_reciprocal' && mkdir -p build/check && \
      $python scripts/gen_reciprocal.py --output build/check/fde_reciprocal.sv && \
      cmp build/check/fde_reciprocal.sv rtl/fde_reciprocal.sv"
  judge gen_reciprocal "reciprocal of index 0 changed" "$logs/reciprocal.log" "differ"
fi

copy_repo "$output/repo_schedule"
sed -e 's/localparam int REGENERATOR_DEPTH  = 7;/localparam int REGENERATOR_DEPTH  = 226;/' rtl/fde_pkg.sv \
    > "$output/repo_schedule/rtl/fde_pkg.sv"
if made schedule "regenerator depth 226, not 7" rtl/fde_pkg.sv "$output/repo_schedule/rtl/fde_pkg.sv"; then
  run "$logs/schedule.log" bash -c "cd '$output/repo_schedule' && $python scripts/schedule.py --excess-span 8"
  judge schedule "regenerator depth 226, not 7" "$logs/schedule.log" "regeneration loop under limit +-[0-9]+ +NEGATIVE"
fi

# each lane of the regenerator starts on the wrong tap
copy_repo "$output/repo_regenerator"
sed -e "s/tap_select          <= INDEX_BITS'(SPAN - 1);/tap_select          <= INDEX_BITS'(SPAN - 2);/" \
    rtl/fde_regenerator.sv > "$output/repo_regenerator/rtl/fde_regenerator.sv"
if made unit_test "regenerator lanes start on tap E-2" rtl/fde_regenerator.sv "$output/repo_regenerator/rtl/fde_regenerator.sv"; then
  run "$logs/unit.log" bash -c "cd '$output/repo_regenerator' && $python -m pytest -q -p no:cacheprovider tests/unit"
  judge unit_test "regenerator lanes start on tap E-2" "$logs/unit.log" "^FAILED tests/unit/regenerator"
  run "$logs/span.log" bash -c "cd '$output/repo_regenerator' && $python tests/span/run_span.py"
  judge span_test "regenerator lanes start on tap E-2" "$logs/span.log" "^SPAN FAIL"
fi

# The word error only feeds the noise predictor, so only the span runs with
# NP_COEF written can see it.
copy_repo "$output/repo_slicer"
sed -e "s/17'(sample\[part\]) + 17'sd4096 : 17'(sample\[part\]) - 17'sd4096;/17'(sample[part]) + 17'sd4097 : 17'(sample[part]) - 17'sd4095;/" \
    rtl/fde_slicer.sv > "$output/repo_slicer/rtl/fde_slicer.sv"
if made unit_test "slicer word error one LSB larger" rtl/fde_slicer.sv "$output/repo_slicer/rtl/fde_slicer.sv"; then
  run "$logs/unit_slicer.log" bash -c "cd '$output/repo_slicer' && $python -m pytest -q -p no:cacheprovider tests/unit/slicer"
  judge unit_test "slicer word error one LSB larger" "$logs/unit_slicer.log" "^FAILED tests/unit/slicer"
  run "$logs/span_slicer.log" bash -c "cd '$output/repo_slicer' && $python tests/span/run_span.py"
  judge span_test "slicer word error one LSB larger" "$logs/span_slicer.log" "^SPAN FAIL: E = 8, noise prediction on"
fi

# ------------------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------------------

echo "$cases cases, $((cases - missed)) failed as expected, $missed not"
[ "$missed" -eq 0 ]
