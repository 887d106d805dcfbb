#!/usr/bin/env bash
# ============================================================================
# power.sh : standard-cell power, gated flops and idle operands
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

out=${POWER_OUT:-build/power}
runs="workload idle onestart"
jobs=3

rm -rf "$out/logs"
mkdir -p "$out/logs"
rm -f "$out/report.txt" "$out/summary.txt" "$out/inputs.txt"

fail() {
    echo "power: $*" >&2
    exit 1
}

# Each tool writes its own log, and a failed step shows the end of it.
step() {
    local log=$1
    shift
    if ! "$@" > "$out/logs/$log.log" 2>&1; then
        tail -n 20 "$out/logs/$log.log" >&2
        fail "$log failed, see $out/logs/$log.log"
    fi
}

# Several runs at once, each with its own log, and every failure is reported.
parallel() {
    local log_prefix=$1
    shift
    local command=$1
    shift
    local pids=()
    local names=()
    for name in "$@"; do
        (eval "$command" > "$out/logs/$log_prefix-$name.log" 2>&1) &
        pids+=($!)
        names+=("$name")
    done
    local failed=0
    for index in "${!pids[@]}"; do
        if ! wait "${pids[$index]}"; then
            echo "power: $log_prefix ${names[$index]} failed, see $out/logs/$log_prefix-${names[$index]}.log" >&2
            failed=1
        fi
    done
    [ "$failed" -eq 0 ] || exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

results=build/rcb/results/ihp-sg13g2/rcb/base
# The newest stage is taken, since a rerun of placement leaves the clock
# tree and routing of the previous design behind.
odb=${POWER_ODB:-}
if [ -z "$odb" ]; then
    odb=$(ls -t "$results"/{6_final,5_route,4_cts,3_place}.odb 2> /dev/null | head -n 1 || true)
fi
[ -n "$odb" ] || fail "no placed database under $results"
[ -f "$odb" ] || fail "database $odb not found"

sdc=${POWER_SDC:-flow/rcb_func.sdc}
rc=${POWER_RC:-flow/layer_rc.tcl}

# Extracted parasitics are used only with the database they belong to.
# POWER_SPEF=extract extracts them from the database with the platform's
# nominal rules, which give the typical corner.
spef=${POWER_SPEF-}
if [ -z "${POWER_SPEF+set}" ] && [ "$(basename "$odb")" = 6_final.odb ]; then
    spef=$(dirname "$odb")/6_final.spef
fi
rules=${POWER_RCX_RULES:-$FLOW_HOME/platforms/ihp-sg13g2/rcx_patterns.rules}
case "$spef" in
    "")      parasitics="estimated from placement ($rc)" ;;
    extract) parasitics="extracted from the database with $rules, nominal model (typical corner)" ;;
    *)       [ -f "$spef" ] || fail "parasitics $spef not found"
             parasitics="$spef, written $(date -r "$spef" "+%Y-%m-%d %H:%M"), read as the typical corner" ;;
esac

operands=${POWER_OPERANDS:-power/operands.tsv}
for file in "$sdc" "$rc" "$operands" design.json; do
    [ -f "$file" ] || fail "$file not found"
done

design_field() {
    python3 -c "import json; d = json.load(open('design.json')); print($1)"
}
rtl_files=${POWER_RTL:-$(design_field "' '.join(d['files'])")}
bench_files=$(design_field "' '.join(d['bench']['files'])")
period_ns=$(design_field "d['clocks'][0]['period_ns']")

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
             $sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v
             $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
             $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

bins=$(sed -n 's/^ *parameter *\(integer *\)\?BINS *= *\([0-9]\+\).*/\2/p' rtl/rcb_top.v | head -n 1)
[ -n "$bins" ] || fail "BINS not found in rtl/rcb_top.v"

cat > "$out/inputs.txt" <<EOF
database  $odb, written $(date -r "$odb" "+%Y-%m-%d %H:%M")
parasitics $parasitics
sdc       $sdc
netlist   $out/netlist.v
operands  $operands
bins      $bins
runs      $runs
EOF

# The flow may rewrite its results during a run, so every step reads one copy.
cp "$odb" "$out/design.odb"
export POWER_ODB=$out/design.odb
export POWER_SPEF=
if [ "$spef" = extract ]; then
    [ -f "$rules" ] || fail "extraction rules $rules not found"
    step extract env EXTRACT_ODB="$out/design.odb" EXTRACT_RULES="$rules" EXTRACT_SPEF="$out/design.spef" \
        openroad -no_init -threads 1 -exit power/extract.tcl
    POWER_SPEF=$out/design.spef
elif [ -n "$spef" ]; then
    cp "$spef" "$out/design.spef"
    POWER_SPEF=$out/design.spef
fi
export POWER_OUT=$out
export POWER_SDC=$sdc
export POWER_RC=$rc

# ----------------------------------------------------------------------------
# Netlist, gated flops and cell models
# ----------------------------------------------------------------------------

step netlist openroad -no_init -threads 1 -exit power/netlist.tcl

liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
step cells yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells_liberty.v"
awk -f power/cell_models.awk "$out/cells_liberty.v" > "$out/cells.v"

# ----------------------------------------------------------------------------
# Simulation builds
# ----------------------------------------------------------------------------

verilator_flags="--binary --timing --timescale 1ns/1ps -j $jobs +define+FUNCTIONAL
                 -Wno-fatal -Wno-lint -Wno-style"

step operand-top python3 power/operand_check.py "$operands" "$bins" \
    "$out/rcb_operand_tb.sv" "$out/operand_rows.tsv"

if ! verilator $verilator_flags --top-module rcb_operand_tb -Mdir "$out/operand_sim" \
        -o rcb_operand_tb "$out/rcb_operand_tb.sv" $bench_files $rtl_files \
        tb/models/sg13g2_slgcp_1.v $sram_models > "$out/logs/build-operand.log" 2>&1; then
    grep -E "%Error" "$out/logs/build-operand.log" | head -n 20 >&2
    fail "operand table $operands does not build against the RTL"
fi

# Pin activity is read from the cell instances, so the netlist is traced
# with its cells and only the bench is left out.
step build-netlist verilator $verilator_flags --trace-saif --trace-underscore \
    --top-module rcb_power_tb -Mdir "$out/netlist_sim" -o rcb_power_tb \
    power/activity.vlt power/rcb_power_tb.sv $bench_files \
    "$out/netlist.v" "$out/cells.v" tb/models/sg13g2_slgcp_1.v $sram_models

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

rm -rf "$out/runs"
for run in $runs; do
    mkdir -p "$out/runs/$run"
done

# A hung simulation or tool fails the script instead of stalling it.
parallel netlist-run \
    'timeout 900 "$out/netlist_sim/rcb_power_tb" +test=$name +activity=$out/runs/$name/simulated.saif +period_ns=$period_ns &&
     python3 power/saif_hierarchy.py $out/runs/$name/simulated.saif $out/runs/$name/activity.saif &&
     rm $out/runs/$name/simulated.saif' \
    $runs
parallel operand-run \
    'timeout 300 "$out/operand_sim/rcb_operand_tb" +test=$name +period_ns=$period_ns' \
    $runs

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

parallel power \
    'POWER_SAIF=$out/runs/$name/activity.saif POWER_RUN_DIR=$out/runs/$name timeout 900 openroad -no_init -threads 1 -exit power/power.tcl' \
    $runs

POWER_PARASITICS=$([ -n "$POWER_SPEF" ] && echo extracted || echo estimated) python3 power/power_report.py "$out"
