#!/usr/bin/env bash
# ===========================================================================
# own_checks.sh
# Runs the project's own checks against the pending list
# ===========================================================================
# Each check ends with a line 'NAME PASS' or 'NAME FAIL'. A failing check is
# a listed miss when signoff/pending has a row with its key (a key without a
# colon), and a failure otherwise. A row whose check passes must go.
set -uo pipefail
cd "$(dirname "$0")/.."

RESULTS=${RESULTS:-build/flow/results/asap7/crsic/base}
OUT=build/own_checks
TIME_LIMIT=${TIME_LIMIT:-3600}
mkdir -p "$OUT"

# key            command
checks=(
    "reset_x       scripts/reset_sim.sh"
    "mutant_equiv  scripts/mutant_equiv.sh"
    "scan_shift    scripts/scan_shift.sh $RESULTS/6_final.odb"
    "vt_masters    openroad -no_init -exit scripts/vt_masters.tcl"
    "vt_census     env ODB=$RESULTS/6_final.odb openroad -no_init -exit scripts/vt_census.tcl"
    "utilization   env FLOORPLAN_ODB=$RESULTS/2_floorplan.odb ROUTED_ODB=$RESULTS/6_final.odb openroad -no_init -exit scripts/utilization.tcl"
    "clock_report  env ODB=$RESULTS/6_final.odb SPEF=$RESULTS/6_final.spef openroad -no_init -exit scripts/clock_report.tcl"
)

listed() {
    grep -qE "^$1([[:space:]]|\$)" signoff/pending 2>/dev/null
}

status=0
summary=$OUT/summary.txt
: > "$summary"
for entry in "${checks[@]}"; do
    read -r key command <<< "$entry"
    log=$OUT/$key.log
    timeout "$TIME_LIMIT" $command > "$log" 2>&1
    code=$?
    last=$(grep -E '^[A-Z-]+ (PASS|FAIL)$' "$log" | tail -n 1)
    if [[ $code -eq 0 && $last == *" PASS" ]]; then
        verdict=pass
        if listed "$key"; then
            verdict="FAIL (passes, but listed in signoff/pending)"
            status=1
        fi
    elif listed "$key"; then
        verdict="listed miss (exit $code, '${last:-no verdict line}')"
    else
        verdict="FAIL (exit $code, '${last:-no verdict line}')"
        status=1
    fi
    printf '%-14s %s\n' "$key" "$verdict" | tee -a "$summary"
done

if (( status == 0 )); then
    echo "OWN-CHECKS PASS" | tee -a "$summary"
else
    echo "OWN-CHECKS FAIL" | tee -a "$summary"
fi
exit $status
