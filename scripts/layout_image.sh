#!/bin/bash
# ============================================================================
# layout_image.sh : layout picture of the newest placed or routed database
# ============================================================================

set -eu
cd "$(dirname "$0")/.."

results=${IMAGE_RESULTS:-build/rcb/results/ihp-sg13g2/rcb/base}
odb=$(ls -t "$results"/{6_final,5_route,4_cts,3_place}.odb 2> /dev/null | head -n 1)
[ -n "$odb" ] || { echo "no database under $results"; exit 1; }
case $(basename "$odb") in
    6_final.odb|5_route.odb) png=${IMAGE_PNG:-doc/images/rcb_routed.png} ;;
    *)                       png=${IMAGE_PNG:-doc/images/rcb_placed.png} ;;
esac
def=build/image/layout.def
mkdir -p build/image

echo "read_db $odb" > build/image/write_def.tcl
echo "write_def $def" >> build/image/write_def.tcl
openroad -no_splash -exit build/image/write_def.tcl > build/image/write_def.log 2>&1

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lefs="$kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
lefs="$lefs $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lefs="$lefs $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef"
klayout -zz -r scripts/layout_image.py -rd def_file="$def" -rd png="$PWD/$png" -rd lefs="$lefs"
[ -s "$png" ] || { echo "no picture written"; exit 1; }
echo "$png from $odb"
