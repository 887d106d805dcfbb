#!/bin/bash
# ============================================================================
# ci_flow.sh : flow through placement and its checks, for CI
# ============================================================================

set -u
cd "$(dirname "$0")/.."

results=build/rcb/results/ihp-sg13g2/rcb/base
reports=build/rcb/reports/ci
placed=$results/3_place.odb
mkdir -p "$reports"
status=0

fail() {
    echo "CI FLOW FAIL: $*"
    status=1
}

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

start=$(date +%s)
if ! make --no-print-directory place > "$reports/flow.log" 2>&1; then
    tail -30 "$reports/flow.log"
    echo "CI FLOW FAIL: the flow stopped before placement ended"
    exit 1
fi
echo "flow through placement: $(( $(date +%s) - start )) s"
if [ ! -s "$placed" ]; then
    echo "CI FLOW FAIL: no placed database $placed"
    exit 1
fi

# ----------------------------------------------------------------------------
# Constraints, placement and supplies on the placed design
# ----------------------------------------------------------------------------

# One session a mode reads the committed SDC on the placed database and
# prints one line a finding, which is parsed below.
for mode in func shift; do
    log=$reports/constraints_$mode.log
    cat > "$reports/constraints_$mode.tcl" <<EOF
set kit \$::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty \$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty \$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty \$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_db $placed
puts "SDC BEGIN"
source flow/rcb_$mode.sdc
puts "SDC END"

sta::redirect_string_begin
check_setup -verbose -no_input_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set text [sta::redirect_string_end]
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} \$text -> count
puts "FINDING unconstrained_endpoints \$count"
set count 0
regexp {There (?:is|are) (\d+) unclocked register} \$text -> count
puts "FINDING unclocked_registers \$count"

# An input without a delay reaches no unconstrained endpoint when its
# registers are timed from other inputs, so the inputs are counted apart.
# Only the two asynchronous resets may lack one.
set count 0
if {[regexp {There (?:is|are) \d+ input ports? missing set_input_delay\.\n((?:  \S+\n?)*)} \$text -> names]} {
    foreach name \$names {
        if {\$name ni {rst_n reg_rst_n}} {
            incr count
        }
    }
}
puts "FINDING inputs_without_delay \$count"
puts "FINDING check_setup_warnings [regexp -all {Warning:} \$text]"
puts \$text

sta::redirect_string_begin
set placement_error [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
puts "FINDING placement_errors [expr {\$placement_error + [regexp -all {violation|overlap} \$text]}]"
puts \$text

set block [ord::get_db_block]
set open_supply 0
foreach inst [\$block getInsts] {
    foreach iterm [\$inst getITerms] {
        if {[[\$iterm getMTerm] getSigType] in {POWER GROUND} && [\$iterm getNet] eq "NULL"} {
            incr open_supply
        }
    }
}
puts "FINDING unconnected_supply_pins \$open_supply"
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net \$net} message]
    puts "FINDING grid_\$net \$grid_error"
}
puts "REPORT COMPLETE"
EOF
    timeout 1200 openroad -no_splash -no_init -exit "$reports/constraints_$mode.tcl" > "$log" 2>&1

    if ! grep -q "^REPORT COMPLETE" "$log"; then
        fail "$mode: the constraint session did not finish, see $log"
        continue
    fi

    # Any name of the SDC that matches nothing is reported while it is read.
    unmatched=$(sed -n '/^SDC BEGIN/,/^SDC END/p' "$log" | grep -c -E "not found|matches nothing|STA-0366|STA-0349")
    echo "$mode: $unmatched SDC names match nothing"
    [ "$unmatched" -eq 0 ] || fail "$mode: SDC names match nothing, see $log"

    for finding in unconstrained_endpoints unclocked_registers inputs_without_delay placement_errors unconnected_supply_pins grid_VDD grid_VSS; do
        value=$(awk -v key="$finding" '$1 == "FINDING" && $2 == key {print $3}' "$log")
        if [ -z "$value" ]; then
            fail "$mode: no $finding line in $log"
        elif [ "$value" != "0" ]; then
            fail "$mode: $finding = $value, see $log"
        else
            echo "$mode: $finding = 0"
        fi
    done
done

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

CHECK_ODB=$placed timeout 1200 openroad -no_splash -no_init -exit scripts/check_floorplan.tcl \
    > "$reports/check_floorplan.log" 2>&1
grep -E "^(PASS|FAIL) " "$reports/check_floorplan.log"
grep -q "^FLOORPLAN CHECK PASS" "$reports/check_floorplan.log" || fail "floorplan check, see $reports/check_floorplan.log"

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

signoff run signoff/rcb.toml --early "$placed" --out build/signoff-early > "$reports/signoff_early.log" 2>&1
early=$?
tail -12 "$reports/signoff_early.log"
if [ $early -ne 0 ] || ! tail -1 "$reports/signoff_early.log" | grep -q "^SIGNOFF PARTIAL"; then
    fail "signoff --early did not reach SIGNOFF PARTIAL"
fi

if [ $status -eq 0 ]; then
    echo "CI FLOW PASS"
fi
exit $status
