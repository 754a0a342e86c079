# ---------------------------------------------------------------------------
# repeat_bad.tcl : bad case of the repeatability check (check-repeat-bad)
# ---------------------------------------------------------------------------
#
# A stage that does not repeat: it moves the tile's first instance by one
# to a thousand sites, as its process number gives, so that two runs write
# different databases.

read_db $::env(BUILD_DIR)/place.odb
set inst [lindex [[ord::get_db_block] getInsts] 0]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54 * (1 + [pid] % 1000)}] $y
write_db $::env(BUILD_DIR)/bad.odb
