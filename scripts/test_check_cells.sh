#!/usr/bin/env bash
# check_cells must fail on five broken copies of a database, with the miss that each break causes,
# and pass on a copy whose spare flops are clocked through buffers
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

# Spare clusters whose tie cell lies within 20 um of the middle of the core
middle_clusters='
proc middle_clusters {block} {
  set core [$block getCoreArea]
  set mid_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  set radius [expr {20.0 * [$block getDbUnitsPerMicron]}]
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_.+)_tie$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {hypot([$box xMin] - $mid_x, [$box yMin] - $mid_y) < $radius} { lappend clusters $cluster }
  }
  return $clusters
}'

# $1 name, rest of the lines on stdin: Tcl that breaks the open database
break_copy() {
    local name=$1
    {
        echo "read_db $db"
        echo 'set block [ord::get_db_block]'
        echo "$middle_clusters"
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

# A copy whose spares are only wired as used keeps every spare by name, so
# only the rule for free spares can make it fail
expect_same_spares() {
    local name=$1 clean broken
    clean=$(grep "^spares [0-9]* cells in" "$scratch/clean.log" | cut -d: -f1)
    broken=$(grep "^spares [0-9]* cells in" "$scratch/$name.log" | cut -d: -f1)
    if [ -z "$clean" ] || [ "$clean" != "$broken" ]; then
        echo "FAIL: $name has '$broken' against the clean '$clean'"
        status=1
    else
        echo "  $broken, as in the clean database, of which$(grep "^spares [0-9]* cells in" \
            "$scratch/$name.log" | cut -d: -f2)"
    fi
}

# A copy that must pass, with as many free spares as the clean database
expect_pass() {
    local name=$1
    run_check "$scratch/$name.odb" "$scratch/$name.log"
    local code=$? clean broken
    clean=$(grep "^spares free [0-9]* cells" "$scratch/clean.log" | cut -d, -f1)
    broken=$(grep "^spares free [0-9]* cells" "$scratch/$name.log" | cut -d, -f1)
    if [ "$code" -ne 0 ]; then
        echo "FAIL: $name fails: $(tail -1 "$scratch/$name.log")"
        grep "^MISS" "$scratch/$name.log" | sed 's/^/  /'
        status=1
    elif [ -z "$clean" ] || [ "$clean" != "$broken" ]; then
        echo "FAIL: $name has '$broken' against the clean '$clean'"
        status=1
    else
        echo "$name passes with $broken, as the clean database"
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

# The database as it stands must pass
run_check "$db" "$scratch/clean.log"
if [ $? -ne 0 ]; then
    echo "FAIL: the clean database fails: $(tail -1 "$scratch/clean.log")"
    grep "^MISS" "$scratch/clean.log" | sed 's/^/  /'
    status=1
else
    echo "clean database: $(tail -1 "$scratch/clean.log")"
fi

# The spare clusters within 20 um of the middle of the core lose their names
break_copy lost_clusters <<'TCL'
set lost [middle_clusters $block]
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

# Copy 0 of every spare kind drives a net of its own, which leaves about
# half the spare area free
break_copy used_outputs <<'TCL'
set used 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_.+_[a-z][a-z0-9]*_0$} [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm connect [odb::dbNet_create $block used_[$inst getName]]
    }
  }
  incr used
}
puts "broke the free spare area: $used spares drive a net"
TCL
expect_miss used_outputs "free spares are .* below"
expect_same_spares used_outputs

# In the clusters within 20 um of the middle of the core, the first data
# input of every gate leaves the tie net and every flop's clock leaves the
# clock tree, with all outputs left open. The spares and tie nets are
# dont_touch, which the ECO scripts clear in the same way.
break_copy used_middle <<'TCL'
set clusters [middle_clusters $block]
set inputs 0
set clocks 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_.+)_[a-z][a-z0-9]*_\d+$} [$inst getName] -> cluster] || $cluster ni $clusters} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set clock [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    if {!$clock && [[$inst getMaster] isSequential]} continue
    $inst setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block used_[$inst getName]]
    incr [expr {$clock ? "clocks" : "inputs"}]
    break
  }
}
puts "broke [llength $clusters] clusters ([join $clusters {, }]):\
  $inputs inputs off the tie net, $clocks clocks off the tree"
TCL
expect_miss used_middle "from every spare cluster with a free spare"
expect_same_spares used_middle

# Every spare flop is clocked from the leaf of a chain of two buffers on
# core_clk, as after clock tree synthesis, and stays free
break_copy buffered_clock <<'TCL'
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set net [[$block findBTerm core_clk] getNet]
foreach level {branch leaf} {
  set inst [odb::dbInst_create $block $buffer clock_${level}_buffer]
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clock_$level]
  [$inst findITerm Y] connect $net
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  $inst setDoNotTouch 0
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $net
  incr moved
}
puts "moved the clock of $moved spare flops behind two buffers"
TCL
expect_pass buffered_clock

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
    echo "check_cells test: PASS, the clean and buffered clock databases pass," \
        "and a missing database and all 5 broken copies fail the check"
else
    echo "check_cells test: FAIL"
fi
exit $status
