#!/usr/bin/env bash
# check_cells must fail on three broken copies of a database, with the miss that each break causes
# usage: scripts/test_check_cells.sh [DB [SCRATCH]], by default the placed slice
set -u -o pipefail
cd "$(dirname "$0")/.."
db=${1:-build/token_slice/10_place.odb}
scratch=${2:-build/own_checks/check_cells_test/$(basename "$(dirname "$db")")}
mkdir -p "$scratch"
status=0

run_check() {
    CHECK_DB=$1 openroad -exit -no_init -no_splash -threads 1 scripts/check_cells.tcl > "$2" 2>&1
}

# $1 name, rest of the lines on stdin: Tcl that breaks the open database
break_copy() {
    local name=$1
    {
        echo "read_db $db"
        echo 'set block [ord::get_db_block]'
        cat
        echo "write_db $scratch/$name.odb"
    } > "$scratch/$name.tcl"
    openroad -exit -no_init -no_splash -threads 1 "$scratch/$name.tcl" > "$scratch/$name.break.log" 2>&1 \
        || { echo "FAIL: no $name copy, see $scratch/$name.break.log"; exit 1; }
    grep "^broke" "$scratch/$name.break.log" | sed "s/^/$name: /"
}

# A broken copy must fail, and show a miss that the clean database does not
expect_miss() {
    local name=$1 pattern=$2
    run_check "$scratch/$name.odb" "$scratch/$name.log"
    local code=$?
    if [ "$code" -eq 0 ]; then
        echo "FAIL: $name passes"
        status=1
    elif grep -q "^MISS .*$pattern" "$scratch/clean.log"; then
        echo "FAIL: the clean database already shows '$pattern'"
        status=1
    elif grep -q "^MISS .*$pattern" "$scratch/$name.log"; then
        echo "$name fails:"
        grep "^MISS .*$pattern" "$scratch/$name.log" | sed 's/^/  /'
    else
        echo "FAIL: $name fails, but without a miss matching '$pattern'"
        tail -3 "$scratch/$name.log" | sed 's/^/  /'
        status=1
    fi
}

# A database that is not there
run_check "$scratch/none.odb" "$scratch/none.log"
if [ $? -eq 0 ] || ! grep -q "^check_cells: FAIL" "$scratch/none.log"; then
    echo "FAIL: a missing database does not fail"
    status=1
else
    echo "missing database: $(tail -1 "$scratch/none.log")"
fi

run_check "$db" "$scratch/clean.log"
echo "clean database: $(tail -1 "$scratch/clean.log")"
grep "^MISS" "$scratch/clean.log" | sed 's/^/  /'

# The spare clusters within 20 um of the middle of the core lose their names
break_copy lost_clusters <<'TCL'
set core [$block getCoreArea]
set mid_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set radius [expr {20.0 * [$block getDbUnitsPerMicron]}]
set lost {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.+)_tie$} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {hypot([$box xMin] - $mid_x, [$box yMin] - $mid_y) < $radius} { lappend lost $cluster }
}
set renamed 0
foreach inst [$block getInsts] {
  foreach cluster $lost {
    if {[string match ${cluster}_* [$inst getName]]} {
      $inst rename lost_[$inst getName]
      incr renamed
    }
  }
}
puts "broke [llength $lost] clusters ([join $lost {, }]): $renamed spares renamed"
TCL
expect_miss lost_clusters "from every spare cluster"

# Every spare with an odd copy number loses its name, which halves the area
break_copy thinned <<'TCL'
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_.+_(\d+)$} [$inst getName] -> copy] && $copy % 2} {
    $inst rename thinned_[$inst getName]
    incr renamed
  }
}
puts "broke the spare area: $renamed spares renamed"
TCL
expect_miss thinned "spares are .* below"

# Every LVT logic cell is swapped for its SLVT twin
break_copy slvt <<'TCL'
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_L$} $name -> base] || [string match spare_* [$inst getName]]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr swapped }
}
puts "broke the threshold mix: $swapped cells swapped to SLVT"
TCL
expect_miss slvt "SLVT is"

if [ "$status" -eq 0 ]; then
    echo "check_cells test: PASS, a missing database and all 3 broken copies fail the check"
else
    echo "check_cells test: FAIL"
fi
exit $status
