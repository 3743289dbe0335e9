#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=""
if [ "${1:-}" = "--patch" ]; then
  patch_file=$(realpath "${2:-}")
  shift 2
fi
unit=${1:-}
out=$(realpath -m "${2:-$root/build/${unit}_unit}")

fail() {
  echo "${unit}_unit: FAIL $*"
  exit 1
}

# UNITS
case "$unit" in
  norm)
    rtl_files="rtl/pic_norm.sv rtl/pic_recip.sv rtl/pic_multiplier.sv rtl/pic_carry_save.sv rtl/pic_adder.sv"
    benches="recip norm"
    ;;
  blend)
    rtl_files="rtl/pic_reest.sv rtl/pic_multiplier.sv rtl/pic_square.sv rtl/pic_carry_save.sv rtl/pic_adder.sv"
    benches="blend"
    ;;
  *)
    fail "unknown unit '$unit', give norm or blend"
    ;;
esac
folder="tests/${unit}_unit"

# TOOLS
for tool in verilator python3 patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# SOURCES
# The RTL is copied, so that a patch never touches rtl/.
rm -rf "$out"
mkdir -p "$out/src/rtl" || fail "cannot create $out"
cd "$root" || fail "cannot enter $root"
for file in $rtl_files $folder/gen_vectors.py $(printf "$folder/pic_%s_unit_tb.sv " $benches); do
  [ -f "$file" ] || fail "missing $file"
done
cp $rtl_files "$out/src/rtl/"

if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "missing patch $patch_file"
  (cd "$out/src" && patch -p1 --quiet --no-backup-if-mismatch < "$patch_file") > "$out/patch.log" 2>&1 \
    || fail "patch does not apply, see $out/patch.log"
  echo "${unit}_unit: RTL patched with $patch_file"
fi

# VECTORS
python3 $folder/gen_vectors.py "$out" > "$out/vectors.log" 2>&1 || fail "vector generation failed, see $out/vectors.log"
cat "$out/vectors.log"

# BUILD AND RUN
# Verilator, because the reciprocal sweep takes Icarus about half an hour. The simulation exits 0 on
# $finish whatever the verdict, so the verdict lines decide.
status=0
for bench in $benches; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 -Mdir "$out/$bench" \
    --top-module pic_${bench}_unit_tb $(printf "$out/src/%s " $rtl_files) $folder/pic_${bench}_unit_tb.sv \
    > "$out/$bench.build.log" 2>&1 || fail "build error, see $out/$bench.build.log"
  timeout 300 "$out/$bench/Vpic_${bench}_unit_tb" +vectors="$out/${bench}_vectors.txt" > "$out/$bench.log" 2>&1
  run_status=$?
  grep "^${bench}_unit: " "$out/$bench.log"
  if [ $run_status -ne 0 ]; then
    fail "simulation exited with $run_status on $bench, see $out/$bench.log"
  fi
  if ! grep -q "^${bench}_unit: PASS" "$out/$bench.log"; then
    grep -q "^${bench}_unit: FAIL" "$out/$bench.log" || fail "no verdict in $out/$bench.log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "${unit}_unit: FAIL"
  exit 1
fi
echo "${unit}_unit: PASS"
exit 0
