#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
folder=${1:?give a build folder outside the repository}
shift
tasks=${*:-"restart_width valid_after_restart gain_strobe_once search_clear_reset phase_loop_restart rotator_strobe_wait early_late_chips read_pointer_clear combiner_lag_wait symbol_first_hold chip_spacing barker_decision_timing rotator_sign_hold"}

mkdir -p "$folder"
python3 "$root/formal/make_mutants.py" "$folder"
cp "$root"/formal/equivalence.sby "$root"/formal/*.sv "$folder"/
cp "$root"/rtl/drx_ring.sv "$root"/rtl/drx_sync.sv "$root"/rtl/drx_sram_2p.sv "$folder"/

failed=""
for task in $tasks; do
  (cd "$folder" && sby -f equivalence.sby "$task" > "$task.log" 2>&1) || true
  status=$(cat "$folder/equivalence_$task/status" 2>/dev/null || echo "NO STATUS")
  echo "$task: $status"
  case "$status" in
    PASS*) ;;
    *) failed="$failed $task" ;;
  esac
done
if [ -n "$failed" ]; then
  echo "prove: FAIL:$failed"
  exit 1
fi
echo "prove: every proof passed"
