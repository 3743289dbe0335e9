#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: $0 NETLIST CHAIN_RECORD OUT_DIR"
netlist=$(realpath -m "$1")
record=$(realpath -m "$2")
out=$(realpath -m "$3")
chains=16
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_models=$flow_home/platforms/asap7/verilog/stdcell
kit_files="asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v"
testbench=$root/tests/scan_shift/scan_shift_tb.sv
memories="$root/tb/models/fakeram_256x128.v $root/tb/models/fakeram7_64x256.v"

# TOOLS AND FILES
for tool in iverilog vvp awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$record" "$testbench" $memories; do
  [ -f "$file" ] || fail "missing $file"
done
for file in $kit_files; do
  [ -f "$kit_models/$file" ] || fail "missing $kit_models/$file"
done
rm -rf "$out"
mkdir -p "$out/models" || fail "cannot create $out"

# CHAIN RECORD
# Every line must read "chain <index> clock <clk|pclk> flops <length>", and every index appears once.
plusargs=()
declare -A seen=()
line_number=0
while IFS= read -r line || [ -n "$line" ]; do
  line_number=$((line_number + 1))
  if [[ ! $line =~ ^chain\ ([0-9]+)\ clock\ (clk|pclk)\ flops\ ([1-9][0-9]*)$ ]]; then
    fail "$record line $line_number not understood: '$line'"
  fi
  index=$((10#${BASH_REMATCH[1]}))
  [ "$index" -lt $chains ] || fail "$record line $line_number names chain $index of $chains"
  [ -z "${seen[$index]:-}" ] || fail "$record names chain $index twice"
  seen[$index]=1
  plusargs+=("+clock$index=${BASH_REMATCH[2]}" "+length$index=$((10#${BASH_REMATCH[3]}))")
done < "$record"
[ ${#seen[@]} -eq $chains ] || fail "$record gives ${#seen[@]} chains, not $chains"

# CELL MODELS
# The kit has RVT models only, so run-time copies take the names of the LVT and SLVT cells, and each
# primitive is kept once. Every flop and latch output gets 20 ps: the clock reaches flops through
# zero-delay buffers and gates, and a flop that sees its edge a few delta cycles later would otherwise
# take its neighbour's new value.
kit_paths=$(for file in $kit_files; do echo "$kit_models/$file"; done)
for vt in L SL; do
  # shellcheck disable=SC2086
  awk -v vt="$vt" -v primitives="$out/models/primitives.v" '
    /^primitive / { name = $2; sub(/\(.*/, "", name); in_primitive = 1; keep = !(name in kept); kept[name] = 1 }
    in_primitive { if (keep && vt == "L") print > primitives; if (/^endprimitive/) in_primitive = 0; next }
    /^[ \t]*buf \(QN?, int_fwire_IQN?\);/ { sub(/buf /, "buf #0.02 ") }
    { gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt); print }
  ' $kit_paths > "$out/models/cells_$vt.v" || fail "cannot write the cell models"
done
[ "$(grep -c 'buf #0.02' "$out/models/cells_L.v")" -gt 0 ] || fail "no flop output found in the kit's models"

# BUILD
cd "$out" || fail "cannot enter $out"
start=$(date +%s)
iverilog -g2012 -s scan_shift_tb -o scan_shift.vvp models/primitives.v models/cells_L.v models/cells_SL.v \
  $memories "$netlist" "$testbench" > build.log 2>&1 || fail "build error, see $out/build.log"
built=$(date +%s)

# Icarus cannot take the kit's conditional edge paths, which are timing only. Any other message, such as a
# port of another width, fails the run.
if grep -v 'sorry: ifnone with an edge-sensitive path is not supported' build.log | grep -q .; then
  fail "build warnings, see $out/build.log"
fi

# RUN
# vvp exits 0 on $finish whatever the verdict, so the verdict line decides.
timeout 1800 vvp -n scan_shift.vvp "${plusargs[@]}" > run.log 2>&1
status=$?
finished=$(date +%s)
grep -E '^(chain [0-9]+:|scan_shift: )' run.log
echo "build $((built - start)) s, simulation $((finished - built)) s"
[ $status -ne 124 ] || fail "time-out after 1800 s, see $out/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/run.log"
grep -q '^scan_shift: FAIL' run.log && exit 1
[ "$(grep -c '^chain [0-9]*: [0-9]* flops, PASS' run.log)" -eq $chains ] || fail "not every chain has a verdict in $out/run.log"
[ "$(grep '^scan_shift: ' run.log | tail -n 1)" = "scan_shift: PASS" ] || fail "no verdict in $out/run.log"
exit 0
