# Jelep-FPU bad copies for the grid check

proc fault_fail {message} {
    puts "grid_check_fault: FAIL, $message"
    exit 1
}

foreach variable {GRID_FAULT_DB GRID_FAULT_WORK} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fault_fail "$variable is not set"
    }
}
set database $::env(GRID_FAULT_DB)
set work $::env(GRID_FAULT_WORK)
if {![file isfile $database]} {
    fault_fail "database $database is missing"
}
file mkdir $work

# Cut one power strap on M6
puts "grid_check_fault: reading $database"
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set strap ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER"} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6" && [$shape getWireShapeType] eq "STRIPE"} {
                set strap $shape
                break
            }
        }
        if {$strap ne ""} break
    }
    if {$strap ne ""} break
}
if {$strap eq ""} {
    fault_fail "no M6 strap on a power net"
}
set swire [$strap getSWire]
set shapes [llength [$swire getWires]]
puts "grid_check_fault: removing the M6 strap of [[$swire getNet] getName] at\
    [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]"
odb::dbSBox_destroy $strap
if {[llength [$swire getWires]] != $shapes - 1} {
    fault_fail "the strap was not removed"
}
odb::write_db $db $work/strap_cut.odb
odb::dbDatabase_destroy $db
puts "grid_check_fault: wrote $work/strap_cut.odb"

# Move one macro by two sites
# The macros are locked, and the database refuses to move a locked instance (ODB-0359). The status is
# therefore lifted for the move and set back afterwards.
set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    fault_fail "no macro in $database"
}
set step [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
lassign [$macro getLocation] x y
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $step}] $y
$macro setPlacementStatus $status
puts "grid_check_fault: moving [$macro getName] from $x $y to [$macro getLocation]"
if {[$macro getLocation] ne [list [expr {$x + $step}] $y] || [$macro getPlacementStatus] ne $status} {
    fault_fail "the macro was not moved"
}
odb::write_db $db $work/macro_moved.odb
odb::dbDatabase_destroy $db
puts "grid_check_fault: wrote $work/macro_moved.odb"
