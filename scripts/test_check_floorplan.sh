#!/usr/bin/env bash
# check_floorplan must fail on two broken copies of its inputs, with the miss that each break causes
# usage: scripts/test_check_floorplan.sh [DB SETTINGS [SCRATCH]], by default the placed top
set -u -o pipefail
db=${1:-build/mismi_sae/3_place.odb}
settings=${2:-flow/mismi_sae/settings.tcl}
scratch=${3:-build/mismi_sae/check_test/$(basename "$db" .odb)}
mkdir -p "$scratch"
status=0

run_check() {
  CHECK_DB=$1 CHECK_SETTINGS=$2 openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > "$3" 2>&1
}

# A broken copy must fail, and show a miss that the clean inputs do not
expect_miss() {
  local name=$1 code=$2 log=$3 pattern=$4
  if [ "$code" -eq 0 ]; then
    echo "FAIL: $name passes"
    status=1
  elif grep -q "^MISS .*$pattern" "$scratch/clean.log"; then
    echo "FAIL: the clean inputs already show '$pattern'"
    status=1
  elif grep -q "^MISS .*$pattern" "$log"; then
    echo "$name fails:"
    grep "^MISS .*$pattern" "$log" | sed 's/^/  /'
  else
    echo "FAIL: $name fails, but without a miss matching '$pattern'"
    status=1
  fi
}

# Clean inputs
run_check "$db" "$settings" "$scratch/clean.log"
echo "clean inputs: $(tail -1 "$scratch/clean.log")"
grep "^MISS" "$scratch/clean.log" | sed 's/^/  /'

# One macro turned upside down
cat > "$scratch/rotate.tcl" <<TCL
read_db $db
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R180
    break
  }
}
write_db $scratch/rotated.odb
TCL
openroad -exit -no_init -no_splash "$scratch/rotate.tcl" > "$scratch/rotate.log" 2>&1 || { echo "FAIL: no rotated copy"; exit 1; }
run_check "$scratch/rotated.odb" "$settings" "$scratch/rotated.log"
expect_miss "a rotated macro" $? "$scratch/rotated.log" "is R180"

# Settings with the routing layer too low
wrong="$scratch/wrong_layer_$(basename "$settings")"
sed -E 's/\bM([67])\b/M5/g' "$settings" > "$wrong"
run_check "$db" "$wrong" "$scratch/layer.log"
expect_miss "a wrong routing layer" $? "$scratch/layer.log" "routing layer"

# Settings that put core_rst_n back among the west edge's ports
if grep -q '^set east_pins' "$settings"; then
    west="$scratch/west_reset_$(basename "$settings")"
    sed -E '/^set east_pins/s/ core_rst_n//' "$settings" > "$west"
    run_check "$db" "$west" "$scratch/edge.log"
    expect_miss "core_rst_n expected on the west edge" $? "$scratch/edge.log" "off the west edge"
fi

exit $status
