# Usage: DATABASE=placed.odb openroad -no_init -exit scripts/check_placed.tcl

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL database     no placed database given in DATABASE"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

# MACROS
# Each macro lies inside the core, on the manufacturing grid, and overlaps no other macro.
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    puts "FAIL macros       [llength $macros] macros, expected 10"
    incr failures
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "FAIL macro        [$inst getName] is [$inst getPlacementStatus]"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro        [$inst getName] lies outside the core"
        incr failures
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        puts "FAIL macro        [$inst getName] is off the manufacturing grid"
        incr failures
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            puts "FAIL macro        [$inst getName] overlaps [$other getName]"
            incr failures
        }
    }
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net is one connected grid.
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "FAIL supply       [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
            incr failures
        }
    }
}
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} {
        puts "FAIL grid         $name: $message"
        incr failures
    } else {
        puts "PASS grid         $name is connected"
    }
}

# CELLS
if {[catch {check_placement -verbose} message]} {
    puts "FAIL placement    $message"
    incr failures
}

if {$failures} {
    puts "placed design check: $failures failed"
    exit 1
}
puts "placed design check: macros legal, supplies connected, placement legal"
