# Repeat with "make check-cases CASES=tests/cases/handoff_faults.sh" after make handoff: each spoilt view must fail.
set -u
build=$CASE_LAYOUT
out=$CASE_DIR
views=$build/handoff
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
rm -rf "$out"
mkdir -p "$out"

# CASES
# Each case gets a folder whose handoff/ links to the good views, with the one file that it spoils copied in. The
# readings write their own work files, so those are copied.
plant() {
  local case=$1
  mkdir -p "$out/$case/handoff/work"
  for file in "$views"/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$out/$case/handoff/"
  done
  cp "$views"/work/ports_* "$views"/work/clocks_* "$out/$case/handoff/work/"
}

spoil() {
  local case=$1 name=$2 script=$3
  rm -f "$out/$case/handoff/$name"
  python3 -c "$script" "$(realpath "$views/$name")" "$out/$case/handoff/$name"
}

plant sdc_unmatched
spoil sdc_unmatched dcoh_func.sdc '
import sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(text + "set_false_path -from [get_ports no_such_port]\n")'

plant sdc_unconstrained
spoil sdc_unconstrained dcoh_func.sdc '
import re, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(re.sub(r"^set_output_delay .*\n(  .*\n)*", "", text, flags=re.M))'

plant sdc_sourced
spoil sdc_sourced dcoh_func.sdc '
import sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write("source /opt/signoff/sdc.tcl\n" + text)'

plant spef_missing_net
spoil spef_missing_net dcoh_slow.spef '
import re, sys
text = open(sys.argv[1]).read()
start = text.index("*D_NET", text.index("*D_NET") + 1)
end = text.index("*END", start) + len("*END\n")
open(sys.argv[2], "w").write(text[:start] + text[end:])'

plant lef_raw_abstract
rm -f "$out/lef_raw_abstract/handoff/dcoh.lef"
cp "$views/work/abstract.lef" "$out/lef_raw_abstract/handoff/dcoh.lef"

plant lib_fast_is_slow
spoil lib_fast_is_slow dcoh_func_fast.lib '
import sys
text = open(sys.argv[1].replace("_fast.lib", "_slow.lib")).read()
open(sys.argv[2], "w").write(text.replace("library (dcoh_func_slow)", "library (dcoh_func_fast)", 1))'

plant lib_missing_setup
spoil lib_missing_setup dcoh_func_slow.lib '
import re, sys
text = open(sys.argv[1]).read()
pin = text.index("pin(\"axi_awuser\")")
setup = text.index("timing_type : setup_rising;", pin)
start = text.rindex("timing() {", pin, setup)
end = text.index("\n      }\n", setup) + len("\n      }\n")
open(sys.argv[2], "w").write(text[:start] + text[end:])'

plant gds_keepout
cat > "$out/gds_keepout/plant.py" <<'PY'
import pya
layout = pya.Layout()
layout.read(source)
layout.top_cell().shapes(layout.layer(19, 0)).insert(pya.DBox(2, 2, 3, 3))
layout.write(target)
PY
QT_QPA_PLATFORM=offscreen klayout -zz -r "$out/gds_keepout/plant.py" -rd source="$build/gds/dcoh.gds" \
  -rd target="$out/gds_keepout/dcoh.gds"

# A recorder that does not know one constraint command, which the constraints use.
mkdir -p "$out/sdc_unknown_command/eco"
ln -s "$(realpath "$build/eco/final.odb")" "$out/sdc_unknown_command/eco/"
sed 's/ set_timing_derate / /' scripts/handoff_sdc.tcl > "$out/sdc_unknown_command/handoff_sdc.tcl"

# READINGS
# Each reading must end in failure with the fault named in its log.
run() {
  local case=$1 expect=$2
  shift 2
  FLOW_BUILD=$out/$case "$@" > "$out/$case.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -- "$expect" "$out/$case.log"; then
    echo "caught: $case" > "$out/$case.result"
  else
    echo "MISSED: $case (exit $status, no line with '$expect')" > "$out/$case.result"
  fi
}

reading="sta -no_splash -exit scripts/handoff_readback.tcl"
CLOCK_MODE=func HANDOFF_CORNER=slow run sdc_unmatched "not found" $reading &
CLOCK_MODE=func HANDOFF_CORNER=slow run sdc_unconstrained "unconstrained endpoints" $reading &
CLOCK_MODE=func HANDOFF_CORNER=slow run sdc_sourced "not standalone" $reading &
CLOCK_MODE=func HANDOFF_CORNER=slow run spef_missing_net "has no parasitics" $reading &
wait
run lef_raw_abstract "in the keep-out" $OPENROAD -no_splash -exit scripts/handoff_views.tcl
run lib_fast_is_slow "is not below the slow one" $OPENROAD -no_splash -exit scripts/handoff_views.tcl
run lib_missing_setup "timed otherwise than the netlist" $OPENROAD -no_splash -exit scripts/handoff_views.tcl
run gds_keepout "inside the keep-out" env QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/handoff_gds.py \
  -rd gds_file="$out/gds_keepout/dcoh.gds" -rd handoff_dir="$out/gds_keepout/handoff"

CLOCK_MODE=func FLOW_HOOKS=tools/hooks run sdc_unknown_command "which is not recorded" \
  $PNR_RUN "$out/sdc_unknown_command/handoff_sdc.tcl"

cat "$out"/*.result
missed=$(grep -c MISSED "$out"/*.result | awk -F: '{ sum += $2 } END { print sum }')
echo "$(( $(ls "$out"/*.result | wc -l) - missed )) passed, $missed failed"
[ "$missed" -eq 0 ]
