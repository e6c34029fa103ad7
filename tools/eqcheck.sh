#!/bin/bash
set -euo pipefail
kind=$1
netlist=$(realpath "$2")
work=$3
threads=$4
top=$5
shift 5
sources=()
for file in "$@"; do sources+=("$(realpath "$file")"); done

# The checker refuses links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
libraries=($LIB_SS $LIB_MACROS)
library_flags=()
for library in "${libraries[@]}"; do library_flags+=(--lib "$library"); done

# scan_out is tied low in the RTL and ends the chains in layout, so neither design keeps it.
without_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");", text.index("module ")) + 2
head = re.sub(r"\s*,\s*scan_out\b|\bscan_out\s*,\s*", "", text[:head_end])
body = re.sub(r"^(\s*)output(\s+\[7:0\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text[head_end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(head + body)
PY
}

# The spare flip-flops have no partner in the synthesized netlist. Each one only feeds the next
# flip-flop's SI, directly or through hold buffers, which scan_en = 0 never reads, so the copy
# takes it out of its chain.
without_spare_flops() {
  python3 - "$1" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
flop = re.compile(r"^\s*SDFHx\d_ASAP7_75t_[RL]\s+(spare_\d+_sdfh_\d+)\s*\((.*?)\);\s*\n", re.S | re.M)
pin_list = re.compile(r"\.(\w+)\(([^()]*)\)")
bypass = {}
def drop(match):
    pins = dict((pin, net.strip()) for pin, net in pin_list.findall(match.group(2)))
    bypass[pins["QN"]] = pins["SI"]
    return ""
text = flop.sub(drop, text)
loads = {}
for cell in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = dict((pin, net.strip()) for pin, net in pin_list.findall(cell.group(3)))
    for pin, net in pins.items():
        loads.setdefault(net, []).append((cell.group(1), pin, pins))
def check_sinks(start, net, depth=0):
    for master, pin, pins in loads.get(net, []):
        if pin == "SI" or (pin == "Y" and depth):
            continue
        if pin == "A" and re.match(r"(BUF|INV|HB)", master) and depth < 8:
            check_sinks(start, pins["Y"], depth + 1)
            continue
        sys.exit("tools/eqcheck.sh: spare flip-flop output %s reaches pin %s of a %s" % (start, pin, master))
for net in bypass:
    check_sinks(net, net)
for net in bypass:
    source = bypass[net]
    while source in bypass:
        source = bypass[source]
    text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(" + source + ")", text)
open(path, "w").write(text)
print("tools/eqcheck.sh: %d spare flip-flops taken out of their chains" % len(bypass))
PY
}

quoted_libraries=$(printf "'%s', " "${libraries[@]}")
{
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${quoted_libraries%, }]"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: ${EQCHECK_BUDGET_S:-1800}"
  echo "max_reported_differences: ${EQCHECK_MAX_DIFFERENCES:-16}"
  if [ -n "${EQCHECK_SEARCH:-}" ]; then
    echo "search: $EQCHECK_SEARCH"
  fi
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

case $kind in
rtl)
  # SYNTHESIZED NETLIST AGAINST THE RTL
  gatesyn ref --top "$top" "${library_flags[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/golden.findings" -o "$work/in/golden.v" "${sources[@]}"
  without_scan_out "$netlist" "$work/in/netlist.v"
  cp -r "$EQCHECK_HINTS" "$work/in/hints"
  {
    echo "input_paths:"
    echo "  - ['in/golden.v', 'in/golden.v.boxes']"
    echo "  - ['in/netlist.v', 'in/golden.v.boxes']"
    echo "mode: replace"
    echo "coarse_cells: true"
    echo "hints: ['in/hints']"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 4"
    # An x that the RTL reads past the end of an array may take any value in the netlist.
    if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/golden.findings"; then
      echo "golden_x: dont_care"
    else
      echo "golden_x: free"
    fi
    # The hints name the keys that the synthesis run needs, such as clock gates taken as enables.
    sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec"
  } >> "$work/job.yaml"
  ;;
layout)
  # LAYOUT NETLIST AGAINST THE SYNTHESIZED ONE
  without_scan_out "${sources[0]}" "$work/in/golden.v"
  without_scan_out "$netlist" "$work/in/netlist.v"
  without_spare_flops "$work/in/netlist.v"
  {
    echo "input_paths: ['in/golden.v', 'in/netlist.v']"
    echo "registers: paired"
    # Each scan flip-flop reads a flip-flop's output on SI, which the synthesized netlist lacks.
    echo "control_rule: off"
  } >> "$work/job.yaml"
  ;;
*)
  echo "tools/eqcheck.sh: unknown kind $kind" >&2
  exit 2
  ;;
esac

cd "$work"
eqcheck --config job.yaml
