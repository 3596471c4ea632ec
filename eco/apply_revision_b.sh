#!/usr/bin/env bash
# Revision B RTL: a copy of rtl/ with the chosen changes applied
# usage: eco/apply_revision_b.sh FOLDER [CHANGE...]
set -u -o pipefail
folder=$(realpath -m "$1")
cd "$(dirname "$0")/.."

order=(rounding spared)
shift
changes=("$@")
[ ${#changes[@]} -gt 0 ] || changes=("${order[@]}")
for change in "${changes[@]}"; do
    [[ " ${order[*]} " == *" $change "* ]] || { echo "apply_revision_b: no change named $change"; exit 1; }
done

rm -rf "$folder"
mkdir -p "$folder"
cp -r rtl "$folder/rtl"

# Patches go in the fixed order whatever order they were named in
applied=()
for change in "${order[@]}"; do
    [[ " ${changes[*]} " == *" $change "* ]] || continue
    if ! (cd "$folder" && patch -s -p1 --no-backup-if-mismatch) < "eco/$change.patch"; then
        echo "apply_revision_b: eco/$change.patch does not apply"
        exit 1
    fi
    applied+=("$change")
done
echo "${applied[*]}" > "$folder/changes.txt"
