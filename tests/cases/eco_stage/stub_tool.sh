#!/bin/bash
# Stands in for the tool under flow/common/eco_stage.sh: called as
# stub_tool.sh -log LOG SCRIPT, it logs the call and acts as STUB_MODE says.
#   done      the stage ends at once
#   handover  the first session asks for a new one with a resume state, the next ends
#   no_state  every session asks for a new one without a resume state
#   endless   every session asks for a new one with a resume state
#   crash     the session fails
set -euo pipefail
log=$2
prefix=${log%.log}
prefix=${prefix%_resume_*}
echo "$log" >> "$STUB_CALLS"
sessions=$(wc -l < "$STUB_CALLS")
case $STUB_MODE in
    done) exit 0 ;;
    handover)
        if ((sessions == 1)); then
            echo "set eco_resume {round 1}" > "${prefix}_resume.tcl"
            exit 75
        fi
        [[ -f ${prefix}_resume.tcl ]] || exit 3
        rm "${prefix}_resume.tcl"
        exit 0 ;;
    no_state) exit 75 ;;
    endless)
        echo "set eco_resume {round 1}" > "${prefix}_resume.tcl"
        exit 75 ;;
    crash) exit 1 ;;
    *) echo "stub_tool.sh: unknown STUB_MODE $STUB_MODE" >&2; exit 2 ;;
esac
