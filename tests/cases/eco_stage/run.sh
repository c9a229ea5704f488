#!/bin/bash
# Runs flow/common/eco_stage.sh on the stub tool in each mode and checks its
# exit status and the number of sessions it started: two good inputs must
# pass, and three bad ones (a hand-over without a resume state, hand-overs
# without end, a failing session) must fail.
set -uo pipefail
out=${1:?usage: run.sh OUTDIR}
mkdir -p "$out"
stub=$(cd "$(dirname "$0")" && pwd)/stub_tool.sh
failed=0
check() {
    local mode=$1 want_status=$2 want_sessions=$3
    local calls=$out/$mode.calls
    rm -f "$calls" "$out/$mode"_*
    STUB_MODE=$mode STUB_CALLS=$calls flow/common/eco_stage.sh "$out/$mode" script.tcl "$stub" \
        2> "$out/$mode.err"
    local status=$?
    local sessions=$(wc -l < "$calls" 2>/dev/null || echo 0)
    local ok=fail
    if { ((want_status == 0)) && ((status == 0)); } || { ((want_status != 0)) && ((status != 0)); }; then
        if ((sessions == want_sessions)); then
            ok=pass
        fi
    fi
    echo "$ok $mode: status $status, $sessions sessions (expected status $([[ $want_status == 0 ]] && echo 0 || echo 'not 0'), $want_sessions sessions)"
    [[ $ok == pass ]] || failed=1
}
check done 0 1
check handover 0 2
check no_state 1 1
check endless 1 4
check crash 1 1
if ((failed)); then
    echo "eco_stage.sh: FAIL"
    exit 1
fi
echo "eco_stage.sh: passed both good inputs and failed on all three bad ones"
