#!/bin/bash
# ============================================================================
# layout_image.sh : layout and clock tree pictures of the final database
# ============================================================================

set -eu
cd "$(dirname "$0")/.."

results=${IMAGE_RESULTS:-build/rcb/results/ihp-sg13g2/rcb/base}
images=${IMAGE_DIR:-doc/images}
odb=$results/6_final.odb
[ -f "$odb" ] || { echo "layout_image: no database $odb"; exit 1; }
mkdir -p build/image "$images"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

for picture in layout_image:rcb_routed clock_tree_image:rcb_clock_tree; do
    script=${picture%%:*}
    png=$images/${picture##*:}.png
    log=build/image/$script.log
    rm -f "$png"
    if ! openroad -python -no_splash -exit "scripts/$script.py" "$odb" "$png" > "$log" 2>&1; then
        tail -n 5 "$log"
        echo "layout_image: $script failed, see $log"
        exit 1
    fi
    [ -s "$png" ] || { echo "layout_image: no picture $png"; exit 1; }
    echo "$png from $odb"
done
