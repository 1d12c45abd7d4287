#!/usr/bin/env bash
set -u

# RTL_SOURCE, CORRELATORS and OUT can be given to build other RTL or another width elsewhere
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_source=$(realpath -m "${RTL_SOURCE:-$root/rtl}")
correlators=${CORRELATORS:-16}
out=$(realpath -m "${OUT:-$root/build/bench_wide}")
sram_models=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=4
run_seconds=120

rm -rf "$out"
mkdir -p "$out/rtl" "$out/runs"
cd "$root" || exit 1

# rtl copy with its own CORRELATORS default
cp "$rtl_source"/*.sv "$out/rtl/" || { echo "bench-wide: FAIL: no RTL in $rtl_source"; exit 1; }
sed -i -E "s/^(\s*parameter int CORRELATORS = )[0-9]+/\1$correlators/" "$out/rtl/drx.sv"
if ! grep -qE "^\s*parameter int CORRELATORS = $correlators\b" "$out/rtl/drx.sv"; then
  echo "bench-wide: FAIL: CORRELATORS default not set to $correlators in the copy of drx.sv"
  exit 1
fi

# the clock gate cell as its Liberty function, a latch open while the clock is low
cat > "$out/cells.sv" <<'EOF'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF

# benches and runs from design.json and the extra benches of signoff/drx.toml, or only the plusargs given as arguments
python3 - "$out" "$@" <<'EOF' || { echo "bench-wide: FAIL: the bench list could not be read"; exit 1; }
import json, sys, tomllib
from pathlib import Path

out = Path(sys.argv[1])
design = json.loads(Path("design.json").read_text())
config = tomllib.loads(Path("signoff/drx.toml").read_text())
benches = [design["bench"]]
for name in [config.get("include")] if config.get("include") else []:
    benches += tomllib.loads(Path(name).read_text()).get("extra_bench", [])
benches += config.get("extra_bench", [])
if len(sys.argv) > 2:
    benches = [dict(design["bench"], plusargs=sys.argv[2:])]
period = design["clocks"][0]["period_ns"]
(out / "rtl_files").write_text(" ".join(str(out / "rtl" / Path(f).name) for f in design["files"]) + "\n")
# benches of the same top and files share one build
builds = {}
with open(out / "runs.txt", "w") as runs:
    for bench in benches:
        key = (bench.get("top", design["bench"]["top"]), " ".join(bench["files"]))
        if key not in builds:
            builds[key] = len(builds)
            (out / f"bench{builds[key]}.top").write_text(key[0] + "\n")
            (out / f"bench{builds[key]}.files").write_text(key[1] + "\n")
        for plusargs in bench["plusargs"]:
            runs.write(f"{builds[key]}\t{plusargs} +period_ns={period}\n")
EOF

# one build per bench
for top_file in "$out"/bench*.top; do
  bench=$(basename "$top_file" .top)
  echo "bench-wide: building $bench with CORRELATORS = $correlators"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --output-groups $jobs --output-split-cfuncs 1000 --build-jobs $jobs -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --Mdir "$out/$bench" --top-module "$(cat "$top_file")" -o bench -I"$root/tb" -I"$out/rtl" -I"$root" \
      "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      "$out/cells.sv" $(cat "$out/rtl_files") $(cat "$out/$bench.files") > "$out/$bench.build.log" 2>&1; then
    tail -n 20 "$out/$bench.build.log"
    echo "bench-wide: FAIL: $bench does not build"
    exit 1
  fi
done

# runs, four at a time
run_one() {
  local bench=$1 plusargs=$2 log=$3
  timeout $run_seconds "$out/$bench/bench" +verilator+seed+1 $plusargs +correlators=$correlators > "$log" 2>&1
  echo $? > "$log.status"
}

number=0
while IFS=$'\t' read -r index plusargs; do
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  number=$((number + 1))
  name=$(echo "$plusargs" | sed -E 's/ \+period_ns=[^ ]*$//; s/^\+//; s/ \+/,/g')
  run_one "bench$index" "$plusargs" "$out/runs/$(printf %02d $number).$name.log" &
done < "$out/runs.txt"
wait

# a run passes when it exits cleanly, its last line is BENCH PASS and no line says BENCH FAIL
failed=0
for log in "$out"/runs/*.log; do
  name=$(basename "$log" .log)
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  last=$(grep -v -E '^(- |$)' "$log" | tail -n 1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit status $status, last line: $last)"
    grep "BENCH FAIL" "$log" | head -n 5 | sed 's/^/    /'
  fi
done
total=$(wc -l < "$out/runs.txt")
if [ "$(ls "$out"/runs/*.log 2>/dev/null | wc -l)" -ne "$total" ]; then
  echo "bench-wide: FAIL: $total runs listed, $(ls "$out"/runs/*.log 2>/dev/null | wc -l) logs written"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "bench-wide: FAIL: $failed of $total runs failed with CORRELATORS = $correlators"
  exit 1
fi
echo "bench-wide: all $total runs pass with CORRELATORS = $correlators"
