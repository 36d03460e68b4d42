#!/bin/bash
set -euo pipefail

# ARGUMENTS
top=$1 rtl=$2 netlist=$3 work=$4 liberty=$5 clocks=$6 held=$7 removed=$8
root=$(pwd -P)

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(cd -P "$work" && pwd)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

remove_flags=""
for port in $removed; do
  remove_flags="$remove_flags --remove-port $port"
done
lib_flags=""
for file in $liberty; do
  lib_flags="$lib_flags --lib $file"
done
# REFERENCE
(cd "$root" && gatesyn ref --top "$top" $lib_flags $remove_flags \
   --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl) > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST WITHOUT THE REMOVED PORTS
python3 - "$netlist" "$work/in/net.v" "$top" $removed <<'PYTHON'
import re, sys
source, target, top, removed = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [p.strip() for p in head.group(1).split(",")]
kept = [p for p in ports if p not in removed]
text = text[:head.start(1)] + ",\n    ".join(kept) + text[head.end(1):]
for port in removed:
    text, count = re.subn(r"\boutput\s+((\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire \1%s;" % port, text)
    if count != 1:
        sys.exit("no output declaration of %s in the netlist" % port)
open(target, "w").write(text)
PYTHON

# JOB
held_map=""
for pair in $held; do
  held_map="$held_map${held_map:+, }${pair%%=*}: ${pair#*=}"
done
clock_list=""
for clock in $clocks; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done
lib_list=""
for file in $liberty; do
  lib_list="$lib_list${lib_list:+, }'$file'"
done

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {$held_map}
control_rule: off
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQUIV_THREADS:-4}
budget_wall_s: 3600
YAML

# PROOF
# Only exit 0 is a proof; an undecided run fails like a difference.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
case $status in
  0) echo "equivalence: proved" ;;
  1) echo "equivalence: FAILED, the netlist differs from the RTL"; exit 1 ;;
  *) echo "equivalence: FAILED, no answer (exit $status)"; exit 1 ;;
esac
