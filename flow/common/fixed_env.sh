#!/bin/bash
# Runs a flow tool with a fixed environment, so that a stage gives the same
# database whoever calls it, from whatever folder: from a shell, from make at
# any depth, with any -j, with any home folder and search path.
#
# The environment's strings move the tool's heap, and some of OpenROAD's
# choices between equal candidates follow heap addresses: detailed
# placement's optimize_mirroring flipped flops of det_top, and every stage
# after it differed. On the same floorplan the placement stage gave three
# databases under three environments that differed only in HOME
# (/root against /tmp/h_empty_long_name_home) or only in PATH (a user's
# search path against /usr/local/bin:/usr/bin:/bin), and one database from
# two checkouts whose paths differ in length (runs/det_top_place_env.rst). So
# the tool gets a home, a temporary folder and a search path of its own,
# equal for every caller on a machine. The search path holds the system's
# folders and, where the tool lies elsewhere, the tool's folder. Only the
# kit's location and the flow's own variables pass from the caller.
set -euo pipefail
tool=$(command -v "$1") || { echo "fixed_env.sh: $1 is not on the search path" >&2; exit 127; }
shift
search=/usr/local/bin:/usr/bin:/bin
for dir in "$(dirname "$tool")" "$(dirname "$(command -v klayout || echo /usr/bin/klayout)")"; do
    case ":$search:" in
        *":$dir:"*) ;;
        *) search=$dir:$search ;;
    esac
done
home=/tmp/nemophila-flow-home
mkdir -p "$home"
keep=(FLOW_HOME PDK_ROOT
    THREADS CORNER MODE LEVEL VIEW VIEWS TILE_VIEWS EARLY_TILE_VIEWS TILE_GDS START ECO SIGNOFF_REPORT
    ODB DB DEF SPEF NETLIST OUT TABLE REPORT SUMMARY SETTINGS PLACE_REPORT FLOORPLAN_LOG VT_STAGE WORK
    PARAMETERS ALLOWED_MARKERS ALLOW_UNANNOTATED GDS_ALLOW_EMPTY TILE_OUT TOP_OUT REPAIR_PARASITICS)
vars=(PATH=$search HOME=$home TMPDIR=/tmp LC_ALL=C)
for name in "${keep[@]}"; do
    if [[ -v $name ]]; then
        vars+=("$name=${!name}")
    fi
done
exec env -i "${vars[@]}" "$tool" "$@"
