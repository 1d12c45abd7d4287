#!/bin/bash
# hand-off views read back, one session a view: views_readback.sh VIEWS LOGS
views=${1:?folder of the views}
logs=${2:?folder for the logs}
here=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD:-$(command -v openroad)}
sta=${STA:-$(command -v sta)}
mkdir -p "$logs"
failed=0

# a session passes only with a zero exit and its own PASS line
check() {
  local label=$1
  shift
  local log=$logs/$label.log
  timeout 1800 env VIEWS="$views" "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep '^VIEW ' "$log" | tail -1)
  if [ $status -eq 0 ] && [[ $line == *" PASS: "* ]]; then
    echo "$line"
  else
    echo "${line:-VIEW $label FAIL: session ended with status $status and no result, see $log}"
    failed=1
  fi
}

for tool in "$openroad" "$sta" "$PYTHON_EXE"; do
  if [ ! -x "$tool" ]; then
    echo "VIEWS FAIL: tool '$tool' not found"
    exit 1
  fi
done

check gds "$PYTHON_EXE" -c '
import sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox() if len(tops) == 1 else db.DBox()
ok = tops == ["drx"] and not box.empty()
verdict = "PASS" if ok else "FAIL"
print("VIEW drx.gds %s: top cells %s, %.2f x %.2f um" % (verdict, ",".join(tops), box.width(), box.height()))
sys.exit(0 if ok else 1)' "$views/drx.gds"
check lef env VIEW=lef "$openroad" -exit -no_init -no_splash "$here/views_readback.tcl"
for corner in slow typ fast; do
  check "lib_$corner" env VIEW=lib CORNER=$corner "$sta" -no_init -no_splash -exit "$here/views_readback.tcl"
done
for mode in func shift; do
  for corner in slow typ fast; do
    check "sdc_${mode}_$corner" env VIEW=sdc MODE=$mode CORNER=$corner "$sta" -no_init -no_splash -exit "$here/views_readback.tcl"
  done
done

if [ $failed -ne 0 ]; then
  echo "VIEWS FAIL: logs in $logs"
  exit 1
fi
echo "VIEWS PASS"
