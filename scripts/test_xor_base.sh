#!/usr/bin/env bash
# xor_base must pass the slice against itself and a metal-only copy, and fail each broken copy
# usage: scripts/test_xor_base.sh [SCRATCH [GDS [THREADS]]], by default the final slice
set -u -o pipefail
cd "$(dirname "$0")/.."
scratch=${1:-build/own_checks/xor_base_test}
gds=${2:-build/token_slice/final.gds}
threads=${3:-2}
python=${PYTHON_EXE:-python3}
rm -rf "$scratch"
mkdir -p "$scratch"
status=0
start=$(date +%s)

# Changed copies of the slice. The site is the 0.054 um placement site of
# the ASAP7 7.5-track cells.
"$python" - "$gds" "$scratch" > "$scratch/copies.log" 2>&1 <<'PYTHON' || { echo "FAIL: no copies, see $scratch/copies.log"; exit 1; }
import sys
import klayout.db as db

source, folder = sys.argv[1:]
site = 0.054


def open_slice():
    layout = db.Layout()
    layout.read(source)
    return layout, layout.cell("token_slice")


def middle_instance(top, cell_name):
    """The placement of a cell nearest to the middle of the slice."""
    middle = top.bbox().center()
    found = [instance for instance in top.each_inst() if instance.cell.name == cell_name]
    if not found:
        raise SystemExit(f"no {cell_name} in {source}")
    return min(found, key=lambda instance: instance.bbox().center().distance(middle))


def add_box(layout, top, layer, datatype, box):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))


def write(layout, name, change):
    layout.write(f"{folder}/{name}.gds")
    print(f"{name}: {change}")


# Metal only: an M2 and an M1 wire added and one M2 shape of the top cell removed
layout, top = open_slice()
add_box(layout, top, 20, 0, (20.0, 20.0, 24.0, 20.018))
add_box(layout, top, 19, 0, (30.0, 30.0, 30.018, 31.0))
m2 = top.shapes(layout.find_layer(20, 0))
removed = next(iter(m2.each()))
removed_box = removed.dbbox()
m2.erase(removed)
write(layout, "metal_only", f"M2 and M1 boxes added, M2 shape at {removed_box} removed")

# A NAND2 moved by one site, and a BUFx2 swapped for the BUFx4 of the same threshold
layout, top = open_slice()
moved = middle_instance(top, "NAND2x1_ASAP7_75t_SL")
moved.transform(db.DTrans(site, 0.0))
swapped = middle_instance(top, "BUFx2_ASAP7_75t_L")
stronger = layout.cell("BUFx4_ASAP7_75t_L")
gate = layout.find_layer(7, 0)
if db.Region(swapped.cell.shapes(gate)) == db.Region(stronger.shapes(gate)):
    raise SystemExit("BUFx2 and BUFx4 have the same gates")
swapped.cell_index = stronger.cell_index()
write(layout, "moved_swapped", f"NAND2x1 moved to {moved.dcplx_trans}, BUFx2 at {swapped.dcplx_trans} now BUFx4")

# Three changes that each touch one item only: a V0 cut (just below M1), a
# base layer that revision A does not have, and a macro whose layout is not
# in the GDS moved
layout, top = open_slice()
add_box(layout, top, 18, 0, (40.0, 40.0, 40.018, 40.018))
add_box(layout, top, 99, 0, (50.0, 50.0, 51.0, 51.0))
macro = middle_instance(top, "fakeram_256x64")
macro.transform(db.DTrans(0.0, 0.27))
write(layout, "three_changes", f"V0 cut and SRAMDRC box added, fakeram_256x64 moved to {macro.dcplx_trans}")

# A layer of neither group
layout, top = open_slice()
add_box(layout, top, 63, 0, (60.0, 60.0, 61.0, 61.0))
write(layout, "unknown_layer", "box added on 63/0")
PYTHON
sed 's/^/copy /' "$scratch/copies.log"

# $1 case, $2 expected exit code, $3 pattern the output must show, rest: arguments of xor_base
expect() {
    local name=$1 want=$2 pattern=$3
    shift 3
    "$python" scripts/xor_base.py "$@" --threads "$threads" > "$scratch/$name.log" 2>&1
    local code=$?
    if [ "$code" -ne "$want" ]; then
        echo "FAIL: $name exits $code, not $want"
        tail -25 "$scratch/$name.log" | sed 's/^/  /'
        status=1
    elif ! grep -q -- "$pattern" "$scratch/$name.log"; then
        echo "FAIL: $name exits $code as it should, but without '$pattern'"
        tail -25 "$scratch/$name.log" | sed 's/^/  /'
        status=1
    else
        echo "$name: exit $code, $(grep -m1 -- "$pattern" "$scratch/$name.log" | tr -s ' ')"
    fi
}

expect same 0 "^xor_base: PASS" "$gds" "$gds" token_slice
expect metal_only 0 "^xor_base: PASS" "$gds" "$scratch/metal_only.gds" token_slice
expect moved_swapped 1 "^xor_base: FAIL.*7/0 Gate" "$gds" "$scratch/moved_swapped.gds" token_slice
grep -E "^[0-9]+/[0-9]+ .* DIFF|only in" "$scratch/moved_swapped.log" | sed 's/^/  /'
expect moved_swapped_flat 1 "^xor_base: FAIL.*7/0 Gate" "$gds" "$scratch/moved_swapped.gds" token_slice --flat
expect three_changes 1 "^xor_base: FAIL, 3 of 19 items differ (18/0 V0, 99/0 SRAMDRC, abstract placements)" \
    "$gds" "$scratch/three_changes.gds" token_slice
grep -E "^99/0 " "$scratch/three_changes.log" | sed 's/^/  /'
expect unknown_layer 2 "neither below M1 nor M1 and above: 63/0" "$gds" "$scratch/unknown_layer.gds" token_slice
expect missing_file 2 "does not exist" "$gds" "$scratch/none.gds" token_slice
expect missing_top 2 "has no cell mismi_sae" "$gds" "$gds" mismi_sae
expect no_revision_b 2 "no GDS given for revision B" "$gds" "" token_slice

# A kit whose layer properties name a layer that the tables do not have
sed 's|<source>110/0@1</source>|<source>111/0@1</source>|' \
    "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyp" > "$scratch/kit.lyp"
expect kit_layers 2 "111/0 (SRAMVT drawing) is in no table" "$gds" "$gds" token_slice --kit-layers "$scratch/kit.lyp"

# The flat XOR in tiles and the hierarchical one must see the same differences
table() {
    grep -E "^([0-9]+/[0-9]+|macros) " "$1"
}
if ! diff <(table "$scratch/moved_swapped.log") <(table "$scratch/moved_swapped_flat.log") > "$scratch/modes.diff"; then
    echo "FAIL: the flat and the hierarchical XOR differ on the moved and swapped copy, see $scratch/modes.diff"
    status=1
else
    echo "flat and hierarchical XOR: the same table on the moved and swapped copy"
fi

if [ "$status" -eq 0 ]; then
    echo "xor_base test: PASS, the slice and its metal-only copy pass, every broken input fails (8 runs), $(( $(date +%s) - start )) s"
else
    echo "xor_base test: FAIL"
fi
exit $status
