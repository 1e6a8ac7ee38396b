source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set macros [table_macros]

cut_rows

# GAPS
# The 10 um gaps between back-to-back macros are too narrow for useful logic, so the rows inside
# them end at the data column's east edge. cut_rows leaves them whole because no macro overlaps
# them, and a placement blockage is no substitute: the global placer counts every blockage against
# each fence and then diverges (GPL-0305).
for {set index 0} {$index < 3} {incr index} {
    set upper [[dict get $macros [list b $index]] getBBox]
    set lower [[dict get $macros [list a [expr {$index + 1}]]] getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$lower yMax] || [$box yMax] > [$upper yMin]} continue
        if {[$box xMin] >= [$upper xMax]} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set origin_y [$box yMin]
        set x1 [$box xMax]
        set x0 [expr {[$box xMin] + int(ceil(double([$upper xMax] - [$box xMin]) / $site_width)) * $site_width}]
        odb::dbRow_destroy $row
        if {$x1 - $x0 >= $site_width} {
            odb::dbRow_create $block ${name}_east $site $x0 $origin_y $orient HORIZONTAL \
                [expr {($x1 - $x0) / $site_width}] $site_width
        }
    }
}
