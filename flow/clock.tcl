source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM clock pin joins its channel's branch at the branch root, ahead of the subtree that the
# tree builder made for the capture registers and their gates. The SRAM is then clocked early
# against its capture registers (useful skew on the read path, 5.15 to 5.46 ns at the slow corner)
# and against the registers that drive its inputs, which helps hold there.
set areas [enclosed_areas]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set pin [$inst findITerm A_CLK]
    if {[$pin getNet] ne "NULL"} continue
    lassign [$pin getAvgXY] ok x y
    set area [area_of $areas [microns $x] [microns $y]]
    set branch [$block findNet clk_core_$area]
    if {$branch eq "NULL"} {
        error "no clock branch for [$inst getName] in $area"
    }
    $pin connect $branch
    puts "[$inst getName]/A_CLK on clk_core_$area"
}

# GATES AT THEIR TREES
# The tree builder puts the top buffer of a gated tree at the middle of its sinks. Inside a fence
# (the read-back and write registers at the channel mouths) legalization then moves the buffer out,
# since it joins no group, up to about 100 um from its gate, whose weak output drives that wire.
# The fences have no room for these buffers, so each gate moves next to its buffer instead and
# leaves its fence if the buffer is outside.
set moved 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} continue
    lassign [[lindex $loads 0] getLocation] x y
    place_in_fence $gate [microns $x] [microns $y]
    incr moved
}
puts "clock gates moved to their trees: $moved"
global_connect
detailed_placement

# CLOCK FANOUT
# The tree builder gives the top buffer of a small subtree (a gated net, clk_sc) up to 16 buffers,
# against the kit's fanout limit of 8, which binds clock nets too. Such a buffer is cloned, and
# its sinks are shared out in order along the wider side of their spread. A clone loads the net
# above, so the nets are checked again until none is over.
set limit 8
set cloned 1
while {$cloned} {
    set cloned 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks $iterm
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[llength $sinks] <= $limit || $driver eq ""} continue
        if {[$driver findITerm A] eq "NULL"} {
            puts "clock net [$net getName]: [llength $sinks] sinks on [[$driver getMaster] getName], not cloned"
            continue
        }
        set places {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            lappend places [list $iterm $x $y]
        }
        set xs [lmap place $places {lindex $place 1}]
        set ys [lmap place $places {lindex $place 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set places [lsort -integer -index $axis $places]
        set count [expr {([llength $sinks] + $limit - 1) / $limit}]
        set size [expr {([llength $sinks] + $count - 1) / $count}]
        set input [[$driver findITerm A] getNet]
        set group [$driver getGroup]
        for {set part 1} {$part < $count} {incr part} {
            set share [lrange $places [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_clone$part"]
            set output [odb::dbNet_create $block "[$net getName]_clone$part"]
            $output setSigType CLOCK
            [$clone findITerm A] connect $input
            [$clone findITerm X] connect $output
            set sum_x 0
            set sum_y 0
            foreach place $share {
                lassign $place iterm x y
                $iterm disconnect
                $iterm connect $output
                incr sum_x $x
                incr sum_y $y
            }
            $clone setLocation [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
            $clone setPlacementStatus PLACED
            if {$group ne "NULL"} {
                $group addInst $clone
            }
        }
        puts "clock net [$net getName]: [llength $sinks] sinks on $count buffers"
        set cloned 1
    }
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the registers, which exists only now, so the
# constraints are read again with the tree built before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew

# LATENCY BALANCING
# The tree builder balances each branch on its own, and pads the shallow register trees to its
# own estimate of the gated trees, which leaves the groups 0.2 to 0.3 ns apart at the slow corner.
# Registers that arrive early get a delay buffer ahead of the smallest subtree that holds them,
# round by round, until the mean arrival of each subtree is within 0.1 ns of the latest. The
# subtrees are taken coarse first (the register tree of a branch, or a gate with its registers)
# and then by leaf buffer, so that a few buffers near the root do most of the work. Arrivals are
# those of the rising edge. The worst arrival at a clock pin is its falling edge, which takes other
# delays through the gates.
proc subtree_means {level} {
    sta::find_timing
    set groups {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match RM_* [[[$pin instance] liberty_cell] name]]} continue
        set path NULL
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set candidate [$paths next]
            if {[regexp {^\S+ \S+ \S+ clk_core \^} [$candidate tag]] && ($path eq "NULL" || [$candidate arrival] > [$path arrival])} {
                set path $candidate
            }
        }
        $paths finish
        if {$path eq "NULL"} continue
        set root ""
        set leaf ""
        set in_branch 0
        foreach step [lreverse [$path pins]] {
            if {![$step is_driver] || [$step is_top_level_port]} continue
            set inst [$step instance]
            set name [get_full_name $inst]
            if {[string match clock_branch_* $name]} {
                set in_branch 1
                set root [list $inst A]
            } elseif {$in_branch && [string match *lgcp* [[$inst liberty_cell] name]]} {
                set root [list $inst CLK]
            } elseif {$in_branch && [string match clkbuf_regs_* $name] && [lindex $root 1] ne "CLK"} {
                set root [list $inst A]
            }
            set leaf [list $inst [expr {[string match *lgcp* [[$inst liberty_cell] name]] ? "CLK" : "A"}]]
        }
        if {!$in_branch} continue
        set key [expr {$level eq "subtree" ? $root : $leaf}]
        dict lappend groups $key [expr {[$path arrival] * 1e9}]
    }
    set means {}
    dict for {key times} $groups {
        dict set means $key [expr {[tcl::mathfunc::double [tcl::mathop::+ {*}$times]] / [llength $times]}]
    }
    return $means
}

if {$::env(AREA_RECOVERY)} {
    source $::env(FLOW_DIR)/clock_sizing.tcl
}

# The target stays at the latest mean of the first round. A buffer adds 0.12 to 0.2 ns, more than
# the window, so a moving target would chase the groups that it has just delayed.
set delay_cell sg13g2_buf_2
set target ""
foreach level {subtree leaf} {
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set means [subtree_means $level]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set added 0
        dict for {key mean} $means {
            if {$mean > $target - 0.1} continue
            lassign $key inst port
            lassign [[sta::sta_to_db_inst $inst] getLocation] x y
            insert_buffer -buffer_cell $delay_cell -load_pins [list [$inst find_pin $port]] \
                -location [list [microns $x] [microns $y]] -buffer_name clock_delay_$level
            incr added
        }
        puts [format "latency balancing, %s round %d: target %.3f ns, %d of %d delayed" $level $round $target $added [dict size $means]]
        if {!$added} break
    }
}

# A delay buffer inside a fence joins its group, or legalization moves it out of the fence and
# away from its load.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set group [fence_group [microns $x] [microns $y]]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
}
global_connect
estimate_parasitics -placement

# REPAIR
repair_timing_helper
source $::env(FLOW_DIR)/spine_room.tcl
make_spine_room 0.35 1
join_copy_fences
if {$::env(AREA_RECOVERY)} {
    estimate_parasitics -placement
    clock_slew_guard
    puts "ties moved back to their loads and ties added: [recentre_ties 45]"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
