# Usage: DATABASE=final.odb openroad -no_init -exit scripts/power_sources.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/flow/results/ihp-sg13g2/foix_elx/base/6_final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "$root/signoff/foix_elx.toml"}]
if {![file exists $database]} {
    puts "FAIL power sources  $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CHIP STRAPS
# The chip's TopMetal2 straps are taken to run west to east, one of each net every 150 um, VDD
# from y = 37.5 um and VSS from y = 112.5 um. The grid is fed where they cross our TopMetal1 straps.
set pitch 150.0
set first {VDD 37.5 VSS 112.5}

set lines {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL power sources  no net $name"
        exit 1
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] < [$box getDX]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            for {set y [dict get $first $name]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
                if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                    lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        puts "FAIL power sources  no TopMetal1 strap of $name crosses a chip strap"
        exit 1
    }
    lappend lines "sources.$name = \[\n    [join $points ",\n    "],\n\]"
    puts "$name: [llength $points] feed points"
}

# Rewrites the block between the two markers in the sign-off configuration.
set channel [open $config]
set text [read $channel]
close $channel
set begin "# FEED POINTS (scripts/power_sources.tcl)\n"
set end "# END OF FEED POINTS\n"
set from [string first $begin $text]
set to [string first $end $text]
if {$from < 0 || $to < $from} {
    puts "FAIL power sources  $config has no feed point markers"
    exit 1
}
set text "[string range $text 0 [expr {$from + [string length $begin] - 1}]][join $lines \n]\n[string range $text $to end]"
set channel [open $config w]
puts -nonewline $channel $text
close $channel
puts "feed points written to $config"
