#!/bin/bash
# usage: [RTL_DIR=DIR] scripts/fourstate/run.sh rtl|elaborated|NETLIST [BUILD_DIR]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/fourstate
target=${1:-}
build=${2:-$root/build/fourstate}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
rtl=${RTL_DIR:-$root/rtl}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

[ -n "$target" ] || fail "no design given (rtl or a netlist)"
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || fail "model $file not found"
done
mkdir -p "$build" || fail "cannot create $build"

# design sources
if [ "$target" = elaborated ]; then
  # The RTL as the synthesis front end reads it, written out as plain Verilog without assertions,
  # for the SystemVerilog that Icarus cannot compile.
  [ -f "$rtl/drx.sv" ] || fail "$rtl/drx.sv not found"
  name=elaborated
  design=("$build/drx_elaborated.v")
  models=$cells/sg13g2_stdcell.v
  lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$build/elaborate.log" -p "read_liberty -lib $lib; read_liberty -lib $sram_lib; \
    read_slang $(echo "$rtl"/*.sv) --top drx; hierarchy -top drx; chformal -remove; proc; bwmuxmap; opt_clean; \
    write_verilog -noattr ${design[0]}" > /dev/null 2>&1 || fail "yosys cannot elaborate the RTL (see $build/elaborate.log)"
elif [ "$target" = rtl ]; then
  [ -f "$rtl/drx.sv" ] || fail "$rtl/drx.sv not found"
  design=("$rtl"/*.sv)
  models=$cells/sg13g2_stdcell.v
  name=rtl
else
  [ -f "$target" ] || fail "netlist $target not found"
  design=("$target")
  name=$(basename "$target" .v)

  # The kit's flops have no clock-to-output delay, so in a zero-delay netlist a flop can
  # change before the clock reaches the next flop through its tree. A 100 ps delay on Q restores the order.
  models=$build/sg13g2_stdcell_q_delay.v
  sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$models"
  grep -q 'buf #0.1 (Q' "$models" || fail "no flop output found in the cell models"
fi

# compile
# Concurrent assertions are left out because Icarus cannot evaluate them.
image=$build/$name.vvp
log=$build/$name.log
echo "compiling $name: ${#design[@]} design files"
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -I "$root/scripts" -s drx_fourstate_tb -o "$image" \
     "$here/drx_fourstate_tb.sv" "${design[@]}" "$models" "$cells/sg13g2_udp.v" \
     "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     > "$build/$name.compile.log" 2>&1; then
  grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' -e 'warning' "$build/$name.compile.log" | head -20
  fail "iverilog cannot compile $name (see $build/$name.compile.log)"
fi

# simulate
vvp -n "$image" > "$log" 2>&1
status=$?
grep -v '\$finish called' "$log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
grep -q '^FOURSTATE FAIL' "$log" && exit 1
grep -q '^FOURSTATE PASS' "$log" || fail "$name did not finish"
exit 0
