#!/bin/bash
set -euo pipefail
top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
work=$(realpath -m "$4")
rtl=$(realpath "$5")
threads=$(( $6 < 8 ? $6 : 8 ))
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

libraries=()
for vt in R L SL; do
  libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" "$nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libraries+=("$nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz")
  done
done
libraries+=("$nldm/fakeram_256x64.lib")

# eqcheck refuses links and inputs in its own folder, so the inputs go one folder below a real path
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
python3 "$(dirname "$0")/strip_ports.py" "$netlist" "$work/in/netlist.v" "$top" scan_out

lib_flags=()
for library in "${libraries[@]}"; do lib_flags+=(--lib "$library"); done
if [ "$top" = spu_top ]; then box_flags=(--blackbox spu_slice); else box_flags=(); fi
gatesyn ref --top "$top" "${lib_flags[@]}" "${box_flags[@]}" --remove-port scan_out -y "$rtl" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$rtl/spu_pkg.sv" "$rtl/$top.sv"

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  if [ "$top" = spu_top ]; then
    echo "clock: ['clk', 'pclk']"
    echo "control_rule: off"
  else
    echo "clock: ['clk']"
  fi
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 2"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
