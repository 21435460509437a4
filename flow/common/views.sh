#!/usr/bin/env bash
# ============================================================================
# views.sh -- hand-off views of a routed level
# ============================================================================
#
# views.sh LEVEL RESULTS OUT [STAGE]
#
# STAGE defaults to 6_final; 4_cts gives estimated views without SPEF.
# Each Liberty view is written in a session of its own, because with
# several corners loaded every view takes the slow clock to output.
# VIEW_LIB_MODE is the mode of the Liberty views: func for the block that
# is handed off, both for the partition, whose one view the top reads in
# func and in shift.
set -euo pipefail

export VIEW_LEVEL=$1
export VIEW_RESULTS=$2
export VIEW_OUT=$3
export VIEW_STAGE=${4:-6_final}
export VIEW_MACRO_LIBS_SLOW=${VIEW_MACRO_LIBS_SLOW:-}
export VIEW_MACRO_LIBS_TYPICAL=${VIEW_MACRO_LIBS_TYPICAL:-}
export VIEW_MACRO_LIBS_FAST=${VIEW_MACRO_LIBS_FAST:-}
lib_mode=${VIEW_LIB_MODE:-func}
mkdir -p "$VIEW_OUT/logs"

view() {
    VIEW_KIND=$1 VIEW_CORNER=$2 VIEW_MODE=$3 openroad -exit -no_init -threads "${NUM_CORES:-8}" \
        flow/common/views.tcl > "$VIEW_OUT/logs/$1_$2_$3.log" 2>&1 || {
        tail -n 20 "$VIEW_OUT/logs/$1_$2_$3.log" >&2
        echo "views: $1 at $2 in $3 failed" >&2
        exit 1
    }
}

if [ "$VIEW_STAGE" = 6_final ]; then
    for corner in slow typical fast; do
        view spef "$corner" func
    done
fi
for corner in slow typical fast; do
    view lib "$corner" "$lib_mode"
done
view abstract typical func
view sdc typical shift

if [ "$VIEW_STAGE" = 6_final ]; then
    cp "$VIEW_RESULTS/6_final.gds" "$VIEW_OUT/$VIEW_LEVEL.gds"
fi
echo "views: $VIEW_OUT"
