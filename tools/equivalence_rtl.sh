#!/bin/bash
set -euo pipefail
expected_difference=""
reference_name=1.2
reference_patch=""
repaired_points=""
while [ "${1:-}" = --expect-difference ] || [ "${1:-}" = --reference-name ] || [ "${1:-}" = --reference-patch ] \
  || [ "${1:-}" = --repaired-points ]; do
  case $1 in
    --expect-difference) expected_difference=$2 ;;
    --reference-name) reference_name=$2 ;;
    --reference-patch) reference_patch=$(realpath "$2") ;;
    --repaired-points) repaired_points=$2 ;;
  esac
  shift 2
done
top=$1
reference_rtl=$(realpath "$2")
rtl=$(realpath "$3")
work=$(realpath -m "$4")
threads=$5
cd "$(dirname "$0")/.."

nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in R L SL; do
  libraries+=("$nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib" "$nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz")
  for group in SIMPLE AO OA; do
    libraries+=("$nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz")
  done
done
libraries+=("$nldm/fakeram_256x64.lib")

# Listed points and register renames
if [ "$top" = spu_top ]; then
  listed_points='^u_apb_regs\.read_data\[[0-9]+\]'
  renames=()
else
  listed_points='^u_deskew\.g_ram\[[0-9]+\]\.u_ram\.u_ram\.clk$'
  renames=('u_deskew\.queue_(address|data)\[(\d+)\]\[(\d+)\]' 'u_deskew.g_queue[\2].\1[\3]')
fi

rm -rf "$work"
mkdir -p "$work"
summary=$work/summary.txt
: > "$summary"
note() { echo "$top: $*" | tee -a "$summary"; }

# REFERENCE SOURCES
# 1.2 copy with the 1.3 ID
mkdir -p "$work/reference_rtl"
cp "$reference_rtl"/*.sv "$work/reference_rtl/"
if [ "$top" = spu_top ]; then
  id=$(sed -nE "s/^  localparam logic \[31:0\] ID = (32'h[0-9A-Fa-f_]+);.*/\1/p" "$rtl/spu_apb_regs.sv")
  if [ -z "$id" ]; then
    note "reference: no ID in $rtl/spu_apb_regs.sv"
    exit 1
  fi
  sed -i -E "s/^(  localparam logic \[31:0\] ID = )32'h[0-9A-Fa-f_]+;/\1$id;/" "$work/reference_rtl/spu_apb_regs.sv"
  changed=$(diff -r "$reference_rtl" "$work/reference_rtl" | grep -c '^>' || true)
  if [ "$changed" != 1 ]; then
    note "reference: the ID edit changed $changed lines, 1 expected"
    exit 1
  fi
  note "exception: ID read value, reference spu_apb_regs.sv has ID = $id (one line), since the candidate reads its own ID"
fi

# The candidate release's repairs go into the reference too, so that every other register must match
if [ -n "$reference_patch" ]; then
  if ! patch -d "$work/reference_rtl" -p2 --no-backup-if-mismatch -s < "$reference_patch" > "$work/reference_patch.log" 2>&1; then
    note "reference: $(basename "$reference_patch") does not apply to the reference sources"
    cat "$work/reference_patch.log"
    exit 1
  fi
  repaired=$(grep '^+++ ' "$reference_patch" | awk '{print $2}' | xargs -n1 basename | tr '\n' ' ')
  note "exception: the repairs of $(basename "$reference_patch"), made in the reference ($repaired)"
fi

# SYNTHESIS
gatesyn tools/synth.tcl "$top" "$work/netlist" "$threads" "$rtl" > "$work/netlist.log" 2>&1

# The released script is wrapped to also write the word-level design as read, under the netlist's register names,
# because eqcheck pairs registers one to one only against such a reference.
cat > "$work/reference_synth.tcl" <<'EOF'
rename synthesize synthesize_netlist
proc synthesize {args} {
  set out_dir [lindex $::argv 1]
  synthesize_netlist {*}$args -words $out_dir/words.v -removed $out_dir/removed.txt
}
source tools/synth.tcl
EOF
gatesyn "$work/reference_synth.tcl" "$top" "$work/reference" "$threads" "$work/reference_rtl" > "$work/reference.log" 2>&1
if [ "$top" = spu_top ] && [ -z "$expected_difference" ]; then
  gatesyn "$work/reference_synth.tcl" "$top" "$work/exact" "$threads" "$reference_rtl" > "$work/exact.log" 2>&1
fi

# The word-level reference takes the bits that its synthesis dropped on trust, so each of them must be one that
# nothing reads.
for folder in reference exact; do
  [ -f "$work/$folder/removed.txt" ] || continue
  dropped=$(awk -F'\t' '!/^#/ && NF && $2 != "kept" && !($2 == "plain" && $3 == "unread")' "$work/$folder/removed.txt")
  if [ -n "$dropped" ]; then
    note "reference: bits dropped for another reason than being unread:"
    echo "$dropped" | tee -a "$summary"
    exit 1
  fi
done
unread=$(awk -F'\t' '$2 == "plain" {print $1}' "$work/reference/removed.txt" | tr '\n' ' ')
if [ -n "$unread" ]; then
  note "reference: register bits that nothing reads, dropped by synthesis and not compared: $unread"
fi

# REGISTER NAMES
# A 1.2 register takes its 1.3 name where only the name moved, so that every register of one release pairs by name
# with one of the other; a name that pairs with none stops the check.
pair_names() {
  python3 - "$1" "$work/netlist/synth.v" "${renames[@]}" <<'EOF'
import re
import sys

reference_file, netlist_file = sys.argv[1:3]
rules = list(zip(sys.argv[3::2], sys.argv[4::2]))
flop = re.compile(r"^(  DFF\S+ \\?)(\S+?)((?:\$_[A-Z0-9_]+)?)( +\()", re.M)
reference = open(reference_file).read()
netlist = set(match.group(2) for match in flop.finditer(open(netlist_file).read()))
moved = 0


def renamed(match):
    global moved
    name = match.group(2)
    if name not in netlist:
        for pattern, replacement in rules:
            new_name = re.sub("^%s$" % pattern, replacement, name)
            if new_name in netlist:
                moved += 1
                name = new_name
                break
    return match.group(1) + name + match.group(3) + match.group(4)


reference = flop.sub(renamed, reference)
names = set(match.group(2) for match in flop.finditer(reference))
alone = sorted(names - netlist) + sorted(netlist - names)
if alone:
    sys.exit("%d registers pair with none: %s" % (len(alone), " ".join(alone[:20])))
open(reference_file, "w").write(reference)
print("%d registers pair by name, %d of them after a rename" % (len(names), moved))
EOF
}

for words in "$work/exact/words.v" "$work/reference/words.v"; do
  [ -f "$words" ] || continue
  if ! paired=$(pair_names "$words" 2>&1); then
    note "reference: $paired"
    exit 1
  fi
done
note "reference: $paired"

# SRAM CLOCK PINS
# Each macro's clock in the reference goes through a gate enabled by that macro's own ce_in, which is the 1.3
# change; the gate takes the candidate's instance name.
gate_cell=ICGx1_ASAP7_75t_R
gate_clocks() {
  python3 - "$1" "$2" "$gate_cell" <<'EOF'
import re
import sys

source, target, cell = sys.argv[1:4]
text = open(source).read()
macro = re.compile(r"^(  fakeram_256x64 \\(\S+)\.u_ram  \(\.clk\()clk(\),.*\.ce_in\(([^)]*)\),.*)$", re.M)


def gated(match):
    wrapper = match.group(2)
    clock = "\\%s.ram_clk " % wrapper
    return ("  wire %s;\n" % clock
            + "  %s \\%s.u_gate.u_icg  (.CLK(clk),.ENA(%s),.SE(scan_en),.GCLK(%s));\n"
            % (cell, wrapper, match.group(4), clock)
            + match.group(1) + clock + match.group(3))


text, count = macro.subn(gated, text)
macros = len(re.findall(r"^  fakeram_256x64 ", text, re.M))
if macros == 0 or count not in (0, macros):
    sys.exit("gated %d of %d macros" % (count, macros))
open(target, "w").write(text)
print(count)
EOF
}

if [ "$top" = spu_slice ]; then
  mkdir -p "$work/exact"
  mv "$work/reference/words.v" "$work/exact/words.v"
  gated=$(gate_clocks "$work/exact/words.v" "$work/reference/words.v")
  if [ "$gated" = 0 ]; then
    note "no exception: the reference's SRAM clocks are gated in its own sources"
  else
    note "exception: SRAM clock pins, $gated reference macro clocks gated by their own ce_in through $gate_cell," \
      "since a cycle without access gives no clock edge and the read data is taken only after a read"
  fi
fi

# JOBS
# Strict mode pairs every register by name, and a library clock gate stands for the load enable of its flops.
write_job() {
  local folder=$1 reference=$2
  mkdir -p "$folder/in"
  cp "$reference" "$folder/in/reference.v"
  cp "$work/netlist/synth.v" "$folder/in/netlist.v"
  cp -r "$work/netlist/stages" "$folder/in/stages"
  if [ "$top" = spu_top ]; then
    awk '/^\(\* blackbox \*\)/ {box = 1} box {print} /^endmodule/ {box = 0}' "$reference" > "$folder/in/boxes.v"
    if ! grep -q "^module spu_slice" "$folder/in/boxes.v"; then
      note "the reference has no box for spu_slice"
      exit 1
    fi
    netlist_inputs="['in/netlist.v', 'in/boxes.v']"
    clocks="['clk', 'pclk']"
  else
    netlist_inputs="['in/netlist.v']"
    clocks="['clk']"
  fi
  {
    echo "input_paths:"
    echo "  - ['in/reference.v']"
    echo "  - $netlist_inputs"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    echo "registers: paired"
    echo "golden_x: free"
    echo "coarse_cells: words"
    echo "controls: plain"
    echo "clock_gates: as_enables"
    echo "clock: $clocks"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
  } > "$folder/job.yaml"
}

# Verdict against expectation
judge() {
  python3 - "$1" "$2" "$3" "$4" "$top" "$5" <<'EOF'
import json
import re
import sys

report_file, status, expectation, pattern, top, name = sys.argv[1:7]
try:
    report = json.load(open(report_file))
except (OSError, ValueError) as error:
    print("%s: %s: no report (%s)" % (top, name, error))
    sys.exit(1)
verdict = report.get("verdict")
exit_code = report.get("exit_code")
seconds = report.get("resources", {}).get("wall_s", 0)
diagnosis = report.get("diagnosis") or {}
points = [point["golden"] for point in diagnosis.get("failing", [])]
found = diagnosis.get("failing_found", len(points))
counted = report.get("counted", {})
print("%s: %s: %s (exit %s) in %.0f s, %s" % (top, name, verdict, status, seconds, report.get("claim") or report.get("why")))
print("%s: %s: %s outputs and %s macro pins compared, %s stores in the reference and %s in the netlist"
      % (top, name, counted.get("outputs_compared"), counted.get("box_pins_compared"), *counted.get("stores", ["?", "?"])))
if points:
    print("%s: %s: points that differ (%d): %s" % (top, name, found, ", ".join(points)))
if str(exit_code) != status:
    print("%s: %s: the report says exit %s" % (top, name, exit_code))
    sys.exit(1)
if expectation == "proof":
    ok = exit_code == 0 and verdict == "EQUIVALENT"
elif expectation == "strict_proof":
    ok = exit_code == 0 and verdict == "EQUIVALENT" and report.get("mode", {}).get("strictness") == "strict"
elif expectation == "listed":
    ok = exit_code == 1 and points and found == len(points) and all(re.search(pattern, point) for point in points)
else:
    ok = exit_code == 1 and any(re.search(pattern, point) for point in points)
sys.exit(0 if ok else 1)
EOF
}

# PROOFS
# Against the reference with the listed exceptions
write_job "$work/proof" "$work/reference/words.v"
result=0
(cd "$work/proof" && eqcheck --config job.yaml > run.log 2>&1) || result=$?
if [ -n "$expected_difference" ]; then
  if judge "$work/proof/report.json" $result difference "$expected_difference" "against $reference_name with a planted fault" \
    | tee -a "$summary"; then
    note "the planted fault is caught"
    exit 0
  fi
  note "the planted fault is not caught"
  exit 1
fi
status=0
judge "$work/proof/report.json" $result strict_proof - "against $reference_name with the listed exceptions" | tee -a "$summary" \
  || status=1

# Netlist against its own sources
result=0
tools/equivalence.sh "$top" "$work/netlist/synth.v" "$work/netlist/stages" "$work/own" "$rtl" "$threads" \
  > "$work/own.log" 2>&1 || result=$?
judge "$work/own/report.json" $result proof - "netlist against its own sources" | tee -a "$summary" || status=1

# Against the reference as released, differing at the listed points alone. With no exception made, that is the
# first proof's reference, and the first proof stands for it. Repairs that add registers cannot be proved this way,
# since registers pair by name, so the first proof, with the repairs in the reference, stands alone for them.
if [ -n "$reference_patch" ] && [ -z "$repaired_points" ]; then
  note "against $reference_name as released: not run, because the repairs add registers that $reference_name has not" \
    "and registers pair by name; the first proof holds every other register"
elif [ "$top" = spu_slice ] && [ "$gated" = 0 ] && [ -z "$reference_patch" ]; then
  note "against $reference_name as released: the reference of the first proof, no exception made"
else
  points=$listed_points
  if [ -n "$repaired_points" ]; then
    points="$listed_points|$repaired_points"
  fi
  write_job "$work/exact_proof" "$work/exact/words.v"
  result=0
  (cd "$work/exact_proof" && eqcheck --config job.yaml > run.log 2>&1) || result=$?
  judge "$work/exact_proof/report.json" $result listed "$points" "against $reference_name as released" \
    | tee -a "$summary" || status=1
fi

exit $status
