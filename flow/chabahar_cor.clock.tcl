# chabahar_cor clock trees. The tile clock pins get a trunk of our own,
# placed in the clock sites of the array; the top's registers get trees
# from the tree builder, hung on the trunk where it enters the strip.
#
# The trunk is symmetric at every level, so that its balance holds at every
# corner. Site levels count from the south ring (level 0, under row 0) and
# channels from the west (the middle channel is 1):
#   feed    clk pin, north into the band over the notch, west to the spine
#           and up it to the height midway between levels 1 and 2
#   split   across the tiles to the middle channel's sites at levels 1 and
#           2, the same length both ways
#   pairs   level 1 feeds levels 0 and 2, level 2 feeds 1 and 3, one
#           channel pitch each
#   rows    each middle-channel site feeds the sites of its level in the
#           outer channels, one tile pitch either side
#   tiles   each outer site feeds the two tile clock pins beside it
# The strip's registers hang on the level-0 row buffer, so that they share
# the trunk's long wires with the tiles. axi_clk follows the same way to
# the level-0 site, for the same reason: paths between the two clocks are
# timed, and only wires that both trees have keep them together at both
# corners.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# sites, by channel and level
set sites {}
foreach region [$block getRegions] {
    if {![string match clock_site_* [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    lappend sites [list $region [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set channel_x [lsort -real -unique [lmap site $sites {lindex $site 1}]]
set level_y [lsort -real -unique [lmap site $sites {lindex $site 2}]]
if {[llength $channel_x] != 3 || [llength $level_y] != 4 || [llength $sites] != 12} {
    stop "clock sites: [llength $sites] in [llength $channel_x] channels and [llength $level_y] levels, the trunk wants 3 x 4"
}
foreach site $sites {
    lassign $site region x0 y0 x1 y1
    dict set site_at [lsearch -real $channel_x $x0],[lsearch -real $level_y $y0] $site
}

proc site_centre {channel level} {
    lassign [dict get $::site_at $channel,$level] region x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc site_region {channel level} {
    lindex [dict get $::site_at $channel,$level] 0
}

# The free place nearest a point for a cell: on a row, on the site grid,
# clear of fixed cells (taps, macros and the trunk so far).
proc free_place {master point} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [$master getWidth]
    set x [expr {round([lindex $point 0] * $dbu - $width / 2)}]
    set y [expr {round([lindex $point 1] * $dbu)}]
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            lappend fixed [$inst getBBox]
        }
    }
    set reach [expr {5 * $dbu}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance_y [expr {$y < [$box yMin] ? [$box yMin] - $y : $y > [$box yMax] ? $y - [$box yMax] : 0}]
        if {$distance_y > $reach} continue
        set step [[$row getSite] getWidth]
        set first [$box xMin]
        set last [expr {[$box xMax] - $width}]
        set start [expr {$first + round(double(min(max($x, $first), $last) - $first) / $step) * $step}]
        for {set offset 0} {$offset * $step < $reach} {incr offset} {
            foreach left [list [expr {$start + $offset * $step}] [expr {$start - $offset * $step}]] {
                if {$left < $first || $left > $last} continue
                set clear 1
                foreach other $fixed {
                    if {$left < [$other xMax] && $left + $width > [$other xMin]
                            && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear} continue
                set cost [expr {abs($left - $x) + $distance_y}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $left [$box yMin] [$row getOrient]]
                }
                break
            }
        }
    }
    if {![llength $best]} {
        stop "no free place for [$master getName] near $point"
    }
    lrange $best 1 end
}

# A buffer of the trunk at a point, driven by a net, and its own output net.
# It is fixed where it stands, and one in a clock site joins the site's
# region, so that the legalizer leaves it there.
set trunk_cells {}
proc trunk_buffer {name point input {region NULL}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::CLOCK_TRUNK_CELL]
    set inst [odb::dbInst_create $block $master $name]
    lassign [free_place $master $point] x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$region ne "NULL"} {
        $region addInst $inst
    }
    [$inst findITerm A] connect $input
    # the net takes its own name, since a netlist reader refuses a net and
    # a cell of the same name
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $inst
    return $output
}

# feed points: from a clock pin north into the band over the notch, west to
# the spine and up it to the split
set core [$block getCoreArea]
set spine_x [expr {$CORE_MARGIN + $SPINE_WIDTH / 2}]
set band_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box xMin]] <= $spine_x && [microns [$box xMax]] >= $spine_x} {
        lappend band_y [microns [$box yMin]]
    }
}
set band_y [expr {[tcl::mathfunc::min {*}$band_y] + $BAND_HEIGHT / 2}]
set split_y [expr {([lindex [site_centre 1 1] 1] + [lindex [site_centre 1 2] 1]) / 2}]

# the point at a distance along a path of corners
proc along {corners distance} {
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$distance <= $length} {
            set share [expr {$length > 0 ? $distance / $length : 0}]
            return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $corners end]
}

# A clock port's feed, a buffer at the pin and repeaters at most
# CLOCK_TRUNK_HOP apart, ending with the split buffer on the spine
proc feed {prefix port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set corners [list [list $pin_x [expr {[microns [$::core yMin]] + 1.0}]] [list $pin_x $::band_y] \
        [list $::spine_x $::band_y] [list $::spine_x $::split_y]]
    set length 0.0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set hops [expr {int(ceil($length / $::CLOCK_TRUNK_HOP))}]
    set net [$bterm getNet]
    for {set hop 0} {$hop < $hops} {incr hop} {
        set net [trunk_buffer ${prefix}_feed_$hop [along $corners [expr {$hop * $length / $hops}]] $net]
    }
    puts [format "%s feed: %.0f um in %d hops" $port $length $hops]
    trunk_buffer ${prefix}_split [lindex $corners end] $net
}

# core_clk trunk
set clock_net [[$block findBTerm clk] getNet]
set split_net [feed clock clk]
set pair_net(1) [trunk_buffer clock_pair_1 [site_centre 1 1] $split_net [site_region 1 1]]
set pair_net(2) [trunk_buffer clock_pair_2 [site_centre 1 2] $split_net [site_region 1 2]]
foreach level {0 1 2 3} feeder {1 2 1 2} {
    set row_net($level) [trunk_buffer clock_row_$level [site_centre 1 $level] $pair_net($feeder) [site_region 1 $level]]
}

# tiles: each outer site takes the two tiles of its level whose clock pins
# are nearest, and both must lie the same distance from it
set tile_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $TILE_MASTER} continue
    regexp {^u_tile_(\d+)_(\d+)$} [$inst getName] -> row column
    dict set tile_pins $row,$column [$inst findITerm clk]
}
foreach level {0 1 2 3} {
    foreach channel {0 2} {
        set centre [site_centre $channel $level]
        set net [trunk_buffer clock_tiles_${level}_$channel $centre $row_net($level) [site_region $channel $level]]
        set ranked {}
        dict for {key iterm} $tile_pins {
            if {[lindex [split $key ,] 0] != $level} continue
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs([microns $x] - [lindex $centre 0]) + abs([microns $y] - [lindex $centre 1])}]
            lappend ranked [list $distance $key $iterm]
        }
        set ranked [lrange [lsort -real -index 0 $ranked] 0 1]
        if {abs([lindex $ranked 0 0] - [lindex $ranked 1 0]) > 0.5} {
            stop "site $channel,$level: tile pins [lindex $ranked 0 1] and [lindex $ranked 1 1] are [lindex $ranked 0 0] and [lindex $ranked 1 0] um away"
        }
        foreach item $ranked {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
            dict unset tile_pins [lindex $item 1]
        }
    }
}
if {[dict size $tile_pins]} {
    stop "tile clock pins left off the trunk: [dict keys $tile_pins]"
}

# branches into the strip: core_clk off the level-0 row buffer, axi_clk
# down its own copy of the way there
set strip_net [trunk_buffer clock_strip [site_centre 1 0] $row_net(0) [site_region 1 0]]
set axi_net [[$block findBTerm axi_clk] getNet]
set net [feed axi axi_clk]
set net [trunk_buffer axi_pair [site_centre 1 1] $net [site_region 1 1]]
set net [trunk_buffer axi_row [site_centre 1 0] $net [site_region 1 0]]
set axi_strip_net [trunk_buffer axi_strip [site_centre 1 0] $net [site_region 1 0]]
puts "clock trunk: [llength $trunk_cells] buffers"

# The strip's registers move to the branches. Each SRAM's clock gate is
# left out of the tree builder's sinks, which would put the macro on a
# tree of its own, and is hung on the register tree afterwards.
proc drives_sram {inst} {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::SRAM_MASTER} {
            return 1
        }
    }
    return 0
}
set sram_clocks {}
foreach {port_net branch} [list $clock_net $strip_net $axi_net $axi_strip_net] {
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[lsearch -exact $trunk_cells $inst] >= 0} continue
        # a spare flop is kept from edits, and moves with the rest
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        if {[drives_sram $inst]} {
            lappend sram_clocks $iterm
        } else {
            $iterm connect $branch
        }
        $inst setDoNotTouch $kept
    }
}
if {[llength $sram_clocks] != 4} {
    stop "[llength $sram_clocks] SRAM clock gates on clk, not 4"
}

# the trunk stays as built; the branches' own nets are left to the tree
# builder
foreach inst $trunk_cells {
    set_dont_touch [get_cells [$inst getName]]
    set net [[$inst findITerm Y] getNet]
    if {$net ne $strip_net && $net ne $axi_strip_net} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# Register trees: those behind the clock gates first, so that the trees
# before the gates see their delay when they are balanced.
set gated_nets {}
foreach net [list $strip_net $axi_strip_net] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_args
clock_tree_synthesis -clk_nets [list [$strip_net getName] [$axi_strip_net getName]] {*}$cts_args

# SRAMs: each clock gate moves beside its macro's clock pin and is driven
# from the net up the nearest leaf's path of the core_clk tree that brings
# the macro's clock closest to SRAM_CLOCK_LEAD before the mean of the
# strip's registers at the slow corner. The early clock gives the SRAM
# inputs their 50 ps of hold and the read data, which comes 218 ps after
# the clock, more time. The gate's own input is a light load, so it needs
# no buffer of its own: with one, the gate's delay put the macros' clocks
# 2 ps before the registers' mean even from the strip's root net. The
# macro's clock pin takes 25 fF, through which the RTL's ICGx1 took 188 ps,
# so the gate is sized up to SRAM_CLOCK_GATE.
source $STAGE_REPORT_TCL
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_arrival {inst pin} {
    clock_arrival [get_pins [get_full_name [get_cells [$inst getName]]]/$pin] slow
}
# The leaf buffers of the strip's core_clk tree, each with the buffers up
# to the branch, leaves behind a clock gate left out.
proc branch_path {inst} {
    set path {}
    while {$inst ne $::clock_strip} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return {}
        }
        lappend path $inst
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
    }
    return $path
}
set clock_strip [$block findInst clock_strip]
set leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [lsearch -exact $trunk_cells $inst] >= 0} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    foreach iterm [[$output getNet] getITerms] {
        if {[string match $SCAN_FLOP_CELLS [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set path [branch_path $inst]
            if {[llength $path]} {
                lappend leaves $path
            }
            break
        }
    }
}

# the macro's clock pin behind a gate
proc sram_pin {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::SRAM_MASTER} {
            return $iterm
        }
    }
}
# the net up a leaf's path whose arrival, with the gate's delay, suits the
# target best
proc best_net {path delay target} {
    set best {}
    foreach buffer $path {
        set miss [expr {abs([pin_arrival $buffer A] + $delay - $target)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss [[$buffer findITerm A] getNet]]
        }
    }
    lindex $best 1
}

set target [expr {[lindex [register_latency core_clk slow] 1] - $SRAM_CLOCK_LEAD}]
set sram_gates {}
foreach iterm $sram_clocks {
    set gate [$iterm getInst]
    set macro_pin [sram_pin $gate]
    lassign [$macro_pin getAvgXY] found x y
    set pin [list [microns $x] [microns $y]]
    $gate swapMaster [[ord::get_db] findMaster $SRAM_CLOCK_GATE]
    lassign [free_place [$gate getMaster] $pin] x y orient
    $gate setOrient $orient
    $gate setLocation $x $y

    set ranked {}
    foreach path $leaves {
        lassign [centre [lindex $path 0]] leaf_x leaf_y
        lappend ranked [list [expr {abs($leaf_x - [lindex $pin 0]) + abs($leaf_y - [lindex $pin 1])}] $path]
    }
    set path [lindex [lsort -real -index 0 $ranked] 0 1]
    $iterm connect [[[lindex $path 0] findITerm A] getNet]
    lappend sram_gates [list $iterm $macro_pin $path]
}

# with the gates' delays known, each gate moves to its best net
estimate_parasitics -placement
foreach entry $sram_gates {
    lassign $entry iterm macro_pin path
    set gate [$iterm getInst]
    set macro [[$macro_pin getInst] getName]
    set delay [expr {[clock_arrival [get_pins [get_full_name [get_cells $macro]]/clk] slow] - [pin_arrival $gate CLK]}]
    set net [best_net $path $delay $target]
    $iterm disconnect
    $iterm connect $net
    puts [format "SRAM %s: clock gate %s on %s, %.1f ps through the gate" $macro [$gate getName] [$net getName] $delay]
}
estimate_parasitics -placement

# axi_clk waits for the deeper core_clk tree of the strip: delay buffers at
# the root of its tree, one at a time while the mean arrivals at its
# registers and at the strip's core_clk registers come closer at the slow
# corner, where the paths between the clocks are longest
proc axi_lag {} {
    set lags [lmap corner {slow fast} {
        expr {[lindex [register_latency core_clk $corner] 1] - [lindex [register_latency axi_clk $corner] 1]}
    }]
    list {*}$lags [expr {([lindex $lags 0] + [lindex $lags 1]) / 2}]
}
set chain_location [site_centre 1 0]
lset chain_location 1 [expr {[lindex $level_y 0] - 2.0}]
set lag [axi_lag]
set first_lag $lag
set count 0
set step 0.0
while {[lindex $lag 0] > $step / 2 && $count < 40} {
    set loads [get_pins -of_objects [get_nets axi_strip_clk] -filter "direction == input"]
    insert_buffer -load_pins $loads -buffer_cell $CLOCK_DELAY_CELL -buffer_name axi_delay_$count \
        -net_name axi_delay_$count -location $chain_location
    estimate_parasitics -placement
    incr count
    set before $lag
    set lag [axi_lag]
    set step [expr {[lindex $before 0] - [lindex $lag 0]}]
}
puts [format "axi_clk: %d delay buffers for a lag of %.1f and %.1f ps, %.1f and %.1f ps left" \
    $count {*}[lrange $first_lag 0 1] {*}[lrange $lag 0 1]]
