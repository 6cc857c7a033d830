#!/bin/sh
set -e
build=$(realpath "$1")
netlist=$(realpath "${2:-$build/place.v}")
work=$build/${3:-equivalence}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work"
mkdir -p "$work/in"
cp "$build/reference.v" "$build/reference.v.boxes" "$work/in/"
cp -r "$build/stages" "$work/in/stages"

# the scan outputs leave the netlist's ports, as they left the reference
python3 - "$netlist" "$work/in/place.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ");" + body)
PY

libs=""
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libs="$libs'$lib_dir/asap7sc7p5t_$group', "
    done
done
libs="$libs'$lib_dir/fakeregfile_64x64.lib'"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/place.v', 'in/reference.v.boxes']
verilog_design1_top: 'ncal'
verilog_design2_top: 'ncal'
liberty_files: [$libs]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [core_clk, stg1_fclk, stg2_fclk, reg_clk]
control_rule: off
constants: {scan_en: 0}
reset: {core_rst_n: 0, reg_rst_n: 0, stg1_rst_n: 0, stg2_rst_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 3600
report_json: report.json
log_file: equivalence.log
YAML

cd "$work"

# EXPECT_DIFFERENCE=1 turns the job into a failure check: only a proven difference (exit 1) passes it
if [ "${EXPECT_DIFFERENCE:-0}" = 1 ]; then
    status=0
    eqcheck --config job.yaml || status=$?
    if [ $status -eq 1 ]; then
        echo "equivalence: FAIL as expected, the netlist differs from the RTL ($netlist)"
        exit 0
    fi
    echo "equivalence: the failure check got exit $status, not a proven difference ($netlist)"
    exit 1
fi
eqcheck --config job.yaml
