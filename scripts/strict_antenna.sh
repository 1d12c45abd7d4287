#!/usr/bin/env bash
# antenna ratios of a GDS by the kit's deck, changed to count a diode only from the metal that joins it to the gate
# strict_antenna.sh GDS TOPCELL FOLDER
set -u
gds=${1:?GDS}
topcell=${2:?top cell}
out=${3:?folder for the deck, report and log}
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${THREADS:-4}

fail() {
  echo "STRICT ANTENNA FAIL: $*"
  exit 1
}

[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
command -v klayout > /dev/null || fail "klayout not found"
command -v python3 > /dev/null || fail "python3 not found"
rm -rf "$out"
mkdir -p "$out"

# deck copy at run time
# the kit's deck marks a gate protected when any diode is on its net, even one that only a higher metal joins.
# here each layer's ratio is zero only where a diode is joined up to that layer, as the technology LEF counts it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$pattern" "$out/strict.drc" || fail "the kit's deck has changed, '$pattern' is not in the copy"
done

timeout 5400 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "klayout ended with status $status, see $out/klayout.log"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule, see $out/klayout.log"

python3 - "$out/antenna.lyrdb" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

# a ratio up to 220 may stand in this reading ('signoff help closing', section ihp-sg13g2)
LIMIT = 200.0
STANDS = 220.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
         "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}

def fail(reason):
    print(f"STRICT ANTENNA FAIL: {reason}")
    sys.exit(1)

try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"report not read: {error}")

categories = {c.findtext("name") for c in root.iter("category") if c.findtext("name")}
missing = [f"Ant.b_{layer}" for layer in LAYERS if f"Ant.b_{layer}" not in categories]
if missing:
    fail(f"report lacks {', '.join(missing)}")

# worst ratio of each gate shape, over the layers that report it
gates = {}
other = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    shapes = [v for v in values if v.startswith("polygon: ") or v.startswith("box: ")]
    if not shapes:
        fail(f"an item of {category} has no shape")
    layer = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
    if layer not in RATIO:
        other.append((category, shapes[0]))
        continue
    ratio = None
    for value in values:
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if found and found.group(1) == RATIO[layer]:
            ratio = float(found.group(2))
    if ratio is None:
        fail(f"an item of {category} has no {RATIO[layer]} value")
    worst = gates.setdefault(shapes[0], [0.0, ""])
    if ratio > worst[0]:
        worst[0] = ratio
        worst[1] = layer

for category, shape in other:
    print(f"{category}: {shape}")
standing = 0
over = 0
for shape, (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
    verdict = "over" if ratio > STANDS else "stands"
    print(f"{verdict}: ratio {ratio:.1f} on {layer}, gate {shape}")
    if ratio > STANDS:
        over += 1
    else:
        standing += 1

summary = f"{len(gates)} gate shapes at {LIMIT:.0f} or more, {over} above {STANDS:.0f}, {len(other)} items of other rules"
if over or other:
    fail(summary)
print(f"STRICT ANTENNA PASS: {summary}")
EOF
