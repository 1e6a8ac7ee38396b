# Usage: DATABASE=in.odb OUTPUT=out.odb openroad -no_init -exit tests/cases/weak_clock_buffer.tcl

# The tree buffer with the longest net among those that clock at least four flops becomes a
# sg13g2_buf_1. Its flops keep their arrival within the skew budget, so only the slew check can tell.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set best {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set flops 0
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] - x y
        lappend xs $x
        lappend ys $y
        set master [[$term getInst] getMaster]
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[[$term getMTerm] getSigType] eq "CLOCK" && [regexp {^sg13g2_s?df} [$master getName]]} {
            incr flops
        }
    }
    if {$driver eq "NULL" || $flops < 4 || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {![llength $best] || $length > [lindex $best 0]} {
        set best [list $length $driver $flops]
    }
}
if {![llength $best]} {
    error "no clock buffer drives four flops"
}

lassign $best length buffer flops
set old [[$buffer getMaster] getName]
if {![$buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]]} {
    error "[$buffer getName] does not take sg13g2_buf_1"
}

write_db $::env(OUTPUT)
puts [format "%s (%s, %d flops, net %.1f um across) is a sg13g2_buf_1 in %s" [$buffer getName] $old $flops \
    [expr {$length / double([$block getDbUnitsPerMicron])}] $::env(OUTPUT)]
