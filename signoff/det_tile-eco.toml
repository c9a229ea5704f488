include = "signoff/det_tile.limits.toml"
name = "det_tile-$variant"
design = "designs/det_tile.json"

# The closed tile after its leakage-recovery ECO. closed and eco are the
# build folders of the closed tile and of the ECO.
[vars]
variant = "eco"
closed = "build/det_tile"
eco = "build/det_tile_eco"

[files]
synth = "build/det_tile/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# FROZEN
# The ECO only swaps cells for their twins of a higher Vt in place, and the
# fillers beside them to match, so every cell keeps its name, place and pins
# and no wire, via or grid shape changes. The clock tree keeps its flavours.
[frozen]
start = "$closed/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
reason = "leakage recovery by Vt swaps on the routed tile"

[[mode]]
name = "func"
sdc = ["constraints/det_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile.shift.sdc"]

# PORT BUDGETS
# The tile's own split of a top-to-tile path, from the specification's tile port budgets
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# POWER
# The top joins the tile's M6 pins from its M7 straps, VDD every 10.8 um from
# x = 2.0 and VSS 1.088 um east of each, so the tile is fed at those crossings
[power]
sources.VDD = [
    ["M6", 2.000, 1.977], ["M6", 12.800, 1.977], ["M6", 23.600, 1.977], ["M6", 34.400, 1.977], ["M6", 45.200, 1.977],
    ["M6", 56.000, 1.977], ["M6", 66.800, 1.977], ["M6", 77.600, 1.977], ["M6", 88.400, 1.977], ["M6", 99.200, 1.977],
    ["M6", 2.000, 7.377], ["M6", 12.800, 7.377], ["M6", 23.600, 7.377], ["M6", 34.400, 7.377], ["M6", 45.200, 7.377],
    ["M6", 56.000, 7.377], ["M6", 66.800, 7.377], ["M6", 77.600, 7.377], ["M6", 88.400, 7.377], ["M6", 99.200, 7.377],
    ["M6", 2.000, 12.777], ["M6", 12.800, 12.777], ["M6", 23.600, 12.777], ["M6", 34.400, 12.777], ["M6", 45.200, 12.777],
    ["M6", 56.000, 12.777], ["M6", 66.800, 12.777], ["M6", 77.600, 12.777], ["M6", 88.400, 12.777], ["M6", 99.200, 12.777],
    ["M6", 2.000, 18.177], ["M6", 12.800, 18.177], ["M6", 23.600, 18.177], ["M6", 34.400, 18.177], ["M6", 45.200, 18.177],
    ["M6", 56.000, 18.177], ["M6", 66.800, 18.177], ["M6", 77.600, 18.177], ["M6", 88.400, 18.177], ["M6", 99.200, 18.177],
    ["M6", 2.000, 23.577], ["M6", 12.800, 23.577], ["M6", 23.600, 23.577], ["M6", 34.400, 23.577], ["M6", 45.200, 23.577],
    ["M6", 56.000, 23.577], ["M6", 66.800, 23.577], ["M6", 77.600, 23.577], ["M6", 88.400, 23.577], ["M6", 99.200, 23.577],
    ["M6", 2.000, 28.977], ["M6", 12.800, 28.977], ["M6", 23.600, 28.977], ["M6", 34.400, 28.977], ["M6", 45.200, 28.977],
    ["M6", 56.000, 28.977], ["M6", 66.800, 28.977], ["M6", 77.600, 28.977], ["M6", 88.400, 28.977], ["M6", 99.200, 28.977],
    ["M6", 2.000, 34.377], ["M6", 12.800, 34.377], ["M6", 23.600, 34.377], ["M6", 34.400, 34.377], ["M6", 45.200, 34.377],
    ["M6", 56.000, 34.377], ["M6", 66.800, 34.377], ["M6", 77.600, 34.377], ["M6", 88.400, 34.377], ["M6", 99.200, 34.377],
    ["M6", 2.000, 39.777], ["M6", 12.800, 39.777], ["M6", 23.600, 39.777], ["M6", 34.400, 39.777], ["M6", 45.200, 39.777],
    ["M6", 56.000, 39.777], ["M6", 66.800, 39.777], ["M6", 77.600, 39.777], ["M6", 88.400, 39.777], ["M6", 99.200, 39.777],
    ["M6", 2.000, 45.177], ["M6", 12.800, 45.177], ["M6", 23.600, 45.177], ["M6", 34.400, 45.177], ["M6", 45.200, 45.177],
    ["M6", 56.000, 45.177], ["M6", 66.800, 45.177], ["M6", 77.600, 45.177], ["M6", 88.400, 45.177], ["M6", 99.200, 45.177],
    ["M6", 2.000, 50.577], ["M6", 12.800, 50.577], ["M6", 23.600, 50.577], ["M6", 34.400, 50.577], ["M6", 45.200, 50.577],
    ["M6", 56.000, 50.577], ["M6", 66.800, 50.577], ["M6", 77.600, 50.577], ["M6", 88.400, 50.577], ["M6", 99.200, 50.577],
    ["M6", 2.000, 55.977], ["M6", 12.800, 55.977], ["M6", 23.600, 55.977], ["M6", 34.400, 55.977], ["M6", 45.200, 55.977],
    ["M6", 56.000, 55.977], ["M6", 66.800, 55.977], ["M6", 77.600, 55.977], ["M6", 88.400, 55.977], ["M6", 99.200, 55.977],
    ["M6", 2.000, 61.377], ["M6", 12.800, 61.377], ["M6", 23.600, 61.377], ["M6", 34.400, 61.377], ["M6", 45.200, 61.377],
    ["M6", 56.000, 61.377], ["M6", 66.800, 61.377], ["M6", 77.600, 61.377], ["M6", 88.400, 61.377], ["M6", 99.200, 61.377],
    ["M6", 2.000, 66.777], ["M6", 12.800, 66.777], ["M6", 23.600, 66.777], ["M6", 34.400, 66.777], ["M6", 45.200, 66.777],
    ["M6", 56.000, 66.777], ["M6", 66.800, 66.777], ["M6", 77.600, 66.777], ["M6", 88.400, 66.777], ["M6", 99.200, 66.777],
    ["M6", 2.000, 72.177], ["M6", 12.800, 72.177], ["M6", 23.600, 72.177], ["M6", 34.400, 72.177], ["M6", 45.200, 72.177],
    ["M6", 56.000, 72.177], ["M6", 66.800, 72.177], ["M6", 77.600, 72.177], ["M6", 88.400, 72.177], ["M6", 99.200, 72.177],
]
sources.VSS = [
    ["M6", 3.088, 1.593], ["M6", 13.888, 1.593], ["M6", 24.688, 1.593], ["M6", 35.488, 1.593], ["M6", 46.288, 1.593],
    ["M6", 57.088, 1.593], ["M6", 67.888, 1.593], ["M6", 78.688, 1.593], ["M6", 89.488, 1.593], ["M6", 100.288, 1.593],
    ["M6", 3.088, 6.993], ["M6", 13.888, 6.993], ["M6", 24.688, 6.993], ["M6", 35.488, 6.993], ["M6", 46.288, 6.993],
    ["M6", 57.088, 6.993], ["M6", 67.888, 6.993], ["M6", 78.688, 6.993], ["M6", 89.488, 6.993], ["M6", 100.288, 6.993],
    ["M6", 3.088, 12.393], ["M6", 13.888, 12.393], ["M6", 24.688, 12.393], ["M6", 35.488, 12.393], ["M6", 46.288, 12.393],
    ["M6", 57.088, 12.393], ["M6", 67.888, 12.393], ["M6", 78.688, 12.393], ["M6", 89.488, 12.393], ["M6", 100.288, 12.393],
    ["M6", 3.088, 17.793], ["M6", 13.888, 17.793], ["M6", 24.688, 17.793], ["M6", 35.488, 17.793], ["M6", 46.288, 17.793],
    ["M6", 57.088, 17.793], ["M6", 67.888, 17.793], ["M6", 78.688, 17.793], ["M6", 89.488, 17.793], ["M6", 100.288, 17.793],
    ["M6", 3.088, 23.193], ["M6", 13.888, 23.193], ["M6", 24.688, 23.193], ["M6", 35.488, 23.193], ["M6", 46.288, 23.193],
    ["M6", 57.088, 23.193], ["M6", 67.888, 23.193], ["M6", 78.688, 23.193], ["M6", 89.488, 23.193], ["M6", 100.288, 23.193],
    ["M6", 3.088, 28.593], ["M6", 13.888, 28.593], ["M6", 24.688, 28.593], ["M6", 35.488, 28.593], ["M6", 46.288, 28.593],
    ["M6", 57.088, 28.593], ["M6", 67.888, 28.593], ["M6", 78.688, 28.593], ["M6", 89.488, 28.593], ["M6", 100.288, 28.593],
    ["M6", 3.088, 33.993], ["M6", 13.888, 33.993], ["M6", 24.688, 33.993], ["M6", 35.488, 33.993], ["M6", 46.288, 33.993],
    ["M6", 57.088, 33.993], ["M6", 67.888, 33.993], ["M6", 78.688, 33.993], ["M6", 89.488, 33.993], ["M6", 100.288, 33.993],
    ["M6", 3.088, 39.393], ["M6", 13.888, 39.393], ["M6", 24.688, 39.393], ["M6", 35.488, 39.393], ["M6", 46.288, 39.393],
    ["M6", 57.088, 39.393], ["M6", 67.888, 39.393], ["M6", 78.688, 39.393], ["M6", 89.488, 39.393], ["M6", 100.288, 39.393],
    ["M6", 3.088, 44.793], ["M6", 13.888, 44.793], ["M6", 24.688, 44.793], ["M6", 35.488, 44.793], ["M6", 46.288, 44.793],
    ["M6", 57.088, 44.793], ["M6", 67.888, 44.793], ["M6", 78.688, 44.793], ["M6", 89.488, 44.793], ["M6", 100.288, 44.793],
    ["M6", 3.088, 50.193], ["M6", 13.888, 50.193], ["M6", 24.688, 50.193], ["M6", 35.488, 50.193], ["M6", 46.288, 50.193],
    ["M6", 57.088, 50.193], ["M6", 67.888, 50.193], ["M6", 78.688, 50.193], ["M6", 89.488, 50.193], ["M6", 100.288, 50.193],
    ["M6", 3.088, 55.593], ["M6", 13.888, 55.593], ["M6", 24.688, 55.593], ["M6", 35.488, 55.593], ["M6", 46.288, 55.593],
    ["M6", 57.088, 55.593], ["M6", 67.888, 55.593], ["M6", 78.688, 55.593], ["M6", 89.488, 55.593], ["M6", 100.288, 55.593],
    ["M6", 3.088, 60.993], ["M6", 13.888, 60.993], ["M6", 24.688, 60.993], ["M6", 35.488, 60.993], ["M6", 46.288, 60.993],
    ["M6", 57.088, 60.993], ["M6", 67.888, 60.993], ["M6", 78.688, 60.993], ["M6", 89.488, 60.993], ["M6", 100.288, 60.993],
    ["M6", 3.088, 66.393], ["M6", 13.888, 66.393], ["M6", 24.688, 66.393], ["M6", 35.488, 66.393], ["M6", 46.288, 66.393],
    ["M6", 57.088, 66.393], ["M6", 67.888, 66.393], ["M6", 78.688, 66.393], ["M6", 89.488, 66.393], ["M6", 100.288, 66.393],
    ["M6", 3.088, 71.793], ["M6", 13.888, 71.793], ["M6", 24.688, 71.793], ["M6", 35.488, 71.793], ["M6", 46.288, 71.793],
    ["M6", 57.088, 71.793], ["M6", 67.888, 71.793], ["M6", 78.688, 71.793], ["M6", 89.488, 71.793], ["M6", 100.288, 71.793],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the two chains after global placement"

# BENCH MACROS
# The tile is tested inside the whole detector, whose sample and reorder buffers are kit RAMs
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x64"

# TILE BENCH
[[extra_bench]]
top = "det_tile_tb"
files = ["tb/det_tile_tb.sv"]
plusargs = ["+test=windows", "+test=resets"]

# ECO TARGETS
# Leakage at TT after the planned recovery (specification, Power and IR
# drop). The ECO itself keeps the closed tile's setup and hold slack as its
# sign-off run found them.
[[goal]]
figure = "leakage_power_mw"
max = 0.015
