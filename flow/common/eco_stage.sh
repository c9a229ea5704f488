#!/bin/bash
# Runs a repair stage (5_2_eco) and the sessions that it hands over to.
#
#   eco_stage.sh PREFIX SCRIPT COMMAND...
#
# COMMAND is the tool's command line without -log; each session's log is
# PREFIX.log, then PREFIX_resume_N.log. Where a round's route stops or leaves
# markers that its passes do not clear, the script writes PREFIX_reroute.odb
# and PREFIX_resume.tcl and exits with status 75 (flow/common/route_eco.tcl,
# eco_request_reroute). A new session of the same script then resumes from
# them, since the router keeps its own copy of the design within a session.
# The stage fails on any other status, on status 75 without a resume state,
# and after three resumed sessions.
set -uo pipefail
if (($# < 3)); then
    echo "usage: eco_stage.sh PREFIX SCRIPT COMMAND..." >&2
    exit 2
fi
prefix=$1
script=$2
shift 2
resumes=3

rm -f "${prefix}_resume.tcl" "${prefix}_reroute.odb"
"$@" -log "$prefix.log" "$script" > /dev/null
status=$?
session=1
while ((status == 75)); do
    if [[ ! -f ${prefix}_resume.tcl ]]; then
        echo "eco_stage.sh: $script asked for a new session without writing ${prefix}_resume.tcl" >&2
        exit 1
    fi
    if ((session > resumes)); then
        echo "eco_stage.sh: $script still asks for a new session after $resumes resumed sessions" >&2
        exit 1
    fi
    echo "eco_stage.sh: resuming $script in session $session" >&2
    "$@" -log "${prefix}_resume_$session.log" "$script" > /dev/null
    status=$?
    session=$((session + 1))
done
exit $status
