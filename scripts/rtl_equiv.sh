#!/usr/bin/env bash
# ============================================================================
# rtl_equiv.sh -- sequential equivalence of one unit between two RTL versions
# ============================================================================
#
# rtl_equiv.sh OLD_REV NEW_DIR TOP FILE...
#
# Reads FILE... as committed at OLD_REV (the gold unit) and as found under
# NEW_DIR (the gate unit; "." for the working tree), flattens TOP in each,
# matches their registers by name and proves every output and register
# input equal (Yosys equiv_make, equiv_simple, equiv_induct). Exits 1 with
# the unproven cells listed where any is left. It judges RTL against RTL;
# the sign-off command's equivalence check judges each netlist.
set -euo pipefail

old_rev=$1
new_dir=$2
top=$3
shift 3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/old"
gold_files=()
gate_files=()
for file in "$@"; do
    mkdir -p "$work/old/$(dirname "$file")"
    git show "$old_rev:$file" > "$work/old/$file"
    gold_files+=("$work/old/$file")
    gate_files+=("$new_dir/$file")
done

cat > "$work/equiv.ys" <<EOF
read_slang ${gold_files[*]} --top $top
rename $top gold
hierarchy -top gold
flatten
proc
opt_clean
design -stash gold
read_slang ${gate_files[*]} --top $top
rename $top gate
hierarchy -top gate
flatten
proc
opt_clean
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert
EOF

if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
    grep -E "equiv cells|are proven" "$work/equiv.log" | sed 's/^ *//'
    echo "PASS rtl_equiv: $top at $old_rev and in $new_dir"
else
    grep -E "equiv cells|are proven|Unproven|ERROR" "$work/equiv.log" | sed 's/^ *//' | head -n 30
    echo "FAIL rtl_equiv: $top at $old_rev and in $new_dir"
    exit 1
fi
