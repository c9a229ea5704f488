# Moves the first placed instance of a database one site to the right, for
# the bad input of scripts/compare_builds.py
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [lindex [$block getInsts] 0]
set location [$inst getLocation]
$inst setLocation [expr {[lindex $location 0] + 54}] [lindex $location 1]
write_db $::env(OUT)
