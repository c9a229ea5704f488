#!/bin/bash
# Runs a flow tool with a fixed environment, so that a stage gives the same
# database whoever calls it: from a shell, from make at any depth, with any -j.
# Only the search path, the home and temporary folders, the kit's location
# and the flow's own variables pass, in this order. The environment moves the
# tool's heap, and some of OpenROAD's choices between equal candidates follow
# heap addresses: detailed placement's optimize_mirroring flipped two flops of
# det_top, and every stage after it differed, when the same stage ran under
# make -j3 with make's own variables added.
keep=(PATH LD_LIBRARY_PATH HOME TMPDIR FLOW_HOME PDK_ROOT
    THREADS CORNER MODE LEVEL VIEW VIEWS TILE_VIEWS EARLY_TILE_VIEWS TILE_GDS START ECO SIGNOFF_REPORT
    ODB DB DEF SPEF NETLIST OUT TABLE REPORT SUMMARY SETTINGS PLACE_REPORT FLOORPLAN_LOG VT_STAGE WORK
    PARAMETERS ALLOWED_MARKERS ALLOW_UNANNOTATED GDS_ALLOW_EMPTY TILE_OUT TOP_OUT)
vars=(LC_ALL=C)
for name in "${keep[@]}"; do
    if [[ -v $name ]]; then
        vars+=("$name=${!name}")
    fi
done
exec env -i "${vars[@]}" "$@"
