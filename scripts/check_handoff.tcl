# Read-back of both levels' hand-off views at one corner (CORNER slow,
# typical or fast), as chip integration would take them: the kit's LEFs and
# Liberty at the corner, the SRAM's, and each level's hand-off abstract and
# timing view, with no warning; each netlist linked (the tile alone, the top
# with the tile as its Liberty model) and each mode's constraints read on
# it with no warning; and the top timed on the tile's models against the
# flat top with the tiles' netlists and SPEFs inside (the approach of
# scripts/flat_read.tcl), for the worst setup and hold slack of the paths
# into the tiles from the top and out of the tiles to the top. Each
# model's minimum_period on a clock pin must not exceed the period that its
# level's functional constraints give that clock.
#
# Files come from build/LEVEL/handoff, and each may be replaced by a path
# in the environment (TILE_LEF, TOP_SDC_func, ...; kinds LEF, NETLIST, LIB,
# SPEF, SDC_<mode>). A missing file, a file that differs from its level's
# MANIFEST, a warning, or a report that cannot be read fails the check.
source flow/asap7.tcl
source flow/corners.tcl

set check $::env(CHECK)
set corner $::env(CORNER)
set modes {shift func}

proc fail {message} {
    puts "FAIL $::check $::corner: $message"
    exit 1
}

set kit [dict get {slow SS typical TT fast FF} $corner]
set names {tile cor_tile top chabahar_cor}
dict for {level name} $names {
    set dir($level) build/$name/handoff
    # the ECO's top has a build folder of its own
    if {$level eq "top" && [info exists ::env(TOP_HANDOFF)]} {
        set dir($level) $::env(TOP_HANDOFF)
    }
    set defaults [list LEF $name.lef NETLIST $name.v LIB ${name}_$corner.lib SPEF ${name}_$corner.spef]
    foreach mode $modes {
        lappend defaults SDC_$mode $name.$mode.sdc
    }
    set manifest {}
    if {[file exists $dir($level)/MANIFEST]} {
        set in [open $dir($level)/MANIFEST]
        foreach line [split [read $in] \n] {
            if {[regexp {^(\S+) (\d+) ([0-9a-f]{64})$} $line -> file size sum]} {
                dict set manifest $file [list $size $sum]
            }
        }
        close $in
    }
    foreach {kind file} $defaults {
        set variable [string toupper $level]_$kind
        if {[info exists ::env($variable)]} {
            set path($level,$kind) $::env($variable)
        } else {
            set path($level,$kind) $dir($level)/$file
            # the hand-off's own files must be the ones its manifest lists
            if {![dict exists $manifest $file]} {
                fail "$file is not in $dir($level)/MANIFEST"
            }
            if {[file exists $path($level,$kind)]} {
                lassign [dict get $manifest $file] size sum
                if {[file size $path($level,$kind)] != $size
                        || [lindex [exec sha256sum $path($level,$kind)] 0] ne $sum} {
                    fail "$path($level,$kind) differs from $dir($level)/MANIFEST"
                }
            }
        }
        if {![file exists $path($level,$kind)] || [file size $path($level,$kind)] == 0} {
            fail "no file $path($level,$kind)"
        }
    }
}

# run a command, and fail on its warnings and errors but those allowed: a
# list of code and {reason pattern}, where the warning's line must match the
# pattern
set counts {}
proc guarded {what command {allowed {}}} {
    if {[catch {tee -variable ::messages $command} error]} {
        fail "$what: $error"
    }
    set faults {}
    foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $::messages] {
        regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> level code
        if {$level eq "WARNING" && [dict exists $allowed $code]} {
            lassign [dict get $allowed $code] reason pattern
            if {[regexp -- $pattern $line]} {
                dict incr ::counts "$what: $code ($reason)"
                continue
            }
        }
        lappend faults $line
    }
    if {[llength $faults]} {
        fail "$what: [llength $faults] warnings: [join [lrange $faults 0 4] {; }]"
    }
}

# physical and timing views at this corner
guarded "tech LEF" [list read_lef $TECH_LEF]
foreach lef [concat $SC_LEF $PLATFORM_DIR/lef/fakeram_256x64.lef] {
    guarded "LEF [file tail $lef]" [list read_lef $lef]
}
foreach level {tile top} {
    guarded "$level LEF" [list read_lef $path($level,LEF)]
}
foreach lib [concat [corner_libs $kit] $LIB_DIR/fakeram_256x64.lib] {
    guarded "Liberty [file tail $lib]" [list read_liberty $lib]
}
# The top's model has no arc for the outputs that the sign-off allows as
# constant (signoff/chabahar_cor.toml, constant_output): the timer warns of
# them, and that warning passes only for those outputs, checked once the
# top is linked.
guarded "tile Liberty" [list read_liberty $path(tile,LIB)]
guarded "top Liberty" [list read_liberty $path(top,LIB)] {
    STA-9716 {"outputs held constant have no arc in the top's model" {pin \S+ of chabahar_cor has no timing group}}
}
set untimed {}
foreach line [regexp -all -inline -line {^.*\[WARNING STA-9716\].*$} $::messages] {
    if {![regexp {pin (\S+) of chabahar_cor has no timing group} $line -> pin]} {
        fail "top Liberty: cannot read the warning: $line"
    }
    set more 0
    regexp {The same holds in (\d+) more} $line -> more
    lappend untimed $pin $more
}
# each level's hand-off cell is its own abstract and timing view
foreach level {tile top} {
    set name [dict get $names $level]
    if {[[ord::get_db] findMaster $name] eq "NULL" || [llength [get_lib_cells -quiet */$name]] != 1} {
        fail "$level: no abstract or no timing view of $name"
    }
}

# least period of each clock pin of a level's timing view, in ps
proc model_periods {level} {
    set file $::path($level,LIB)
    if {[catch {
        set in [open $file]
        set text [read $in]
        close $in
    } error]} {
        fail "$level Liberty: cannot read $file: $error"
    }
    if {![regexp {time_unit : "(1|10|100)(ps|ns)"} $text -> scale unit]} {
        fail "$level Liberty: no time unit in $file"
    }
    set scale [expr {$scale * ($unit eq "ns" ? 1000 : 1)}]
    set groups [regexp -all {timing_type : minimum_period;} $text]
    set found [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : minimum_period;\s*rise_constraint\(\w+\) \{\s*values\("([^"]*)"\);\s*\}\s*fall_constraint\(\w+\) \{\s*values\("([^"]*)"\);} $text]
    if {[llength $found] != 4 * $groups} {
        fail "$level Liberty: cannot read [expr {$groups - [llength $found] / 4}] of $groups minimum_period groups in $file"
    }
    set periods {}
    foreach {group pin rise fall} $found {
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            fail "$level Liberty: minimum_period of $pin is '$rise' and '$fall' in $file"
        }
        dict set periods $pin [expr {max($rise, $fall) * $scale}]
    }
    return $periods
}
foreach level {tile top} {
    set model_period($level) [model_periods $level]
}

# each clock port's period in the constraints just read, in ps
proc clock_periods {} {
    set periods {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set periods [get_full_name $source] [expr {[$clock period] * 1e12}]
        }
    }
    return $periods
}

# Physical-only cells (taps, fillers, decaps) have a LEF and no Liberty,
# and a design linked afresh drops the constraints of the one before.
set link_allowed {
    ORD-2011 {"physical-only cells without Liberty" {LEF master (?:DECAP|FILLER|TAPCELL)\S* has no liberty cell}}
    ORD-2100 {"constraints of the design before dropped, to be read again" {The netlist is replaced}}
}

# Each design is linked afresh: the timer keeps the first design's name
# through a later link_design, so that the next one's SPEF and the current_design of
# its constraints would not match; the database's block goes first.
proc relink {args} {
    set block [ord::get_db_block]
    if {$block ne "NULL"} {
        odb::dbBlock_destroy $block
    }
    link_design {*}$args
    set name [lindex $args end]
    if {[current_design] ne $name} {
        fail "link_design $name gave the design [current_design]"
    }
}

# The tile's SPEF lists a few nets twice, and their entries are summed.
set spef_allowed {
    STA-3280 {"entries of a net listed twice in the tile's SPEF summed" {cor_tile_\w+\.spef: several entries for \S+ are summed}}
}

# constraints of a mode on the linked design, with no warning
proc read_mode {level mode} {
    guarded "$level $mode SDC" [list read_sdc $::path($level,SDC_$mode)]
    if {[llength [all_clocks]] == 0} {
        fail "$level $mode SDC: no clock"
    }
}

proc tile_pins {} {
    set inputs {}
    set outputs {}
    foreach row {0 1 2 3} {
        foreach column {0 1 2 3} {
            foreach pin [get_pins u_tile_${row}_$column/*] {
                if {[get_name $pin] eq "clk"} continue
                if {[get_property $pin direction] eq "input"} {
                    lappend inputs $pin
                } else {
                    lappend outputs $pin
                }
            }
        }
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        fail "no tile boundary pins found"
    }
    return [list $inputs $outputs]
}

proc in_tile {pin} {
    string match u_tile_* [get_full_name $pin]
}

# worst slack of the paths into the tiles from the top and out of the
# tiles to the top, each side, as {side direction} {slack from to ends}
proc boundary {how} {
    lassign [tile_pins] inputs outputs
    set worst {}
    foreach side {max min} {
        foreach {pins direction} [list $inputs into $outputs out] {
            # a model's input pin ends its path; a flat tile's goes on inside
            set into [expr {$how eq "model" && $direction eq "into" ? "-to" : "-through"}]
            foreach end [find_timing_paths $into $pins -path_delay $side \
                    -group_path_count 1000000 -endpoint_path_count 1] {
                set from [get_property $end startpoint]
                set to [get_property $end endpoint]
                if {$direction eq "into" ? [in_tile $from] : [in_tile $to]} continue
                set slack [get_property $end slack]
                if {![string is double -strict $slack]} {
                    fail "$how: no slack read from a $side path to [get_full_name $to]"
                }
                set key [list $side $direction]
                set ends [expr {[dict exists $worst $key] ? [lindex [dict get $worst $key] 3] + 1 : 1}]
                if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $slack [get_full_name $from] [get_full_name $to] $ends]
                } else {
                    dict set worst $key [lreplace [dict get $worst $key] 3 3 $ends]
                }
            }
        }
    }
    foreach side {max min} {
        foreach direction {into out} {
            if {![dict exists $worst [list $side $direction]]} {
                fail "$how: no $side path $direction the tiles"
            }
        }
    }
    return $worst
}

# the top with the tile as its Liberty model
guarded "top netlist" [list read_verilog $path(top,NETLIST)]
guarded "top link" {relink chabahar_cor} $link_allowed
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
        set cell [get_cells -quiet u_tile_${row}_$column]
        if {[llength $cell] != 1 || [get_property $cell ref_name] ne "cor_tile"
                || [llength [get_cells -quiet u_tile_${row}_$column/*]] != 0} {
            fail "u_tile_${row}_$column is not linked to the tile's Liberty model"
        }
    }
}
set toml [open signoff/chabahar_cor.toml]
set constant {}
if {[regexp {what = "constant_output"\s*\nnames = ([^\n]*)} [read $toml] -> names]} {
    foreach name [regexp -all -inline {"[^"]+"} $names] {
        set name [string trim $name \"]
        set ports [get_ports -quiet $name]
        if {[llength $ports] == 0} {
            set ports [get_ports -quiet $name\[*\]]
        }
        lappend constant {*}[lmap port $ports { get_full_name $port }]
    }
}
close $toml
foreach {pin more} $untimed {
    if {$pin ni $constant || 1 + $more > [llength $constant]} {
        fail "top Liberty: [expr {1 + $more}] outputs without timing, from $pin, beyond the constant outputs [join $constant {, }]"
    }
}
# The top ties the chain inputs of the last row's tiles, and the timer
# warns at its first look that a model cannot see gates switch as one.
# Where a tile's scan chain ends on the register that also drives one of
# its chain outputs, the tile south of it reads its chain and scan inputs
# from that one register, and the timer warns that the model cannot know
# that they switch as one; each pin's arcs are timed as they are.
guarded "top first timing" {sta::worst_slack -max} {
    STA-3793 {"tied chain inputs of the last row's tiles" {unseen here: (?:u_tile_3_\d/chain_in\[\d\](?:, | and \d+ more\.?$|$))+$}}
    STA-3792 {"chain and scan inputs from one register of the tile to the south" {switch as one: (?:u_tile_[0-2]_\d/(?:chain_in|scan_in)\[\d\](?:, | and \d+ more\.?$|$))+$}}
}
guarded "top SPEF" [list read_spef $path(top,SPEF)]
foreach mode $modes {
    if {$mode ne [lindex $modes 0]} {
        guarded "top link" {relink chabahar_cor} $link_allowed
        guarded "top SPEF" [list read_spef $path(top,SPEF)]
    }
    read_mode top $mode
}
if {[lindex $modes end] ne "func"} {
    fail "the functional mode must be read last"
}
set signed(top) [clock_periods]
set model [boundary model]

# the tile alone, each mode
guarded "tile netlist" [list read_verilog $path(tile,NETLIST)]
foreach mode $modes {
    guarded "tile link" {relink cor_tile} $link_allowed
    guarded "tile SPEF" [list read_spef $path(tile,SPEF)] $spef_allowed
    read_mode tile $mode
}
set signed(tile) [clock_periods]
set tile_setup [sta::worst_slack -max]
set tile_hold [sta::worst_slack -min]

# the flat top: each tile instance with its own copy of the tile's netlist
# and the tile's parasitics, the top's functional constraints
guarded "flat link" {relink -hier chabahar_cor} [concat $link_allowed {
    STA-3480 {"the tile's module, not its model, in every instance of the flat top" {cor_tile names a module and a cell of the library}}
}]
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
        set cell [get_cells -quiet u_tile_${row}_$column]
        if {[llength $cell] != 1 || ![string match cor_tile* [get_property $cell ref_name]]
                || [llength [get_cells -quiet u_tile_${row}_$column/*]] == 0} {
            fail "no tile netlist linked in u_tile_${row}_$column"
        }
    }
}
guarded "flat SPEF" [list read_spef $path(top,SPEF)]
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
        guarded "flat tile SPEF" [list read_spef -path u_tile_${row}_$column $path(tile,SPEF)] $spef_allowed
    }
}
read_mode top func
set flat [boundary flat]

# the table; the model error is the slack on the models less the flat one
set optimism [expr {[info exists ::env(HANDOFF_OPTIMISM)] ? $::env(HANDOFF_OPTIMISM) : 5.0}]
puts [format "  %-8s %-12s %-6s %12s %12s %12s" corner direction check "model ps" "flat ps" "error ps"]
set figures {}
set misses {}
foreach side {max min} kind {setup hold} {
    foreach direction {into out} label {"top to tile" "tile to top"} {
        set key [list $side $direction]
        lassign [dict get $model $key] on_model model_from model_to model_ends
        lassign [dict get $flat $key] on_flat flat_from flat_to flat_ends
        set error [expr {$on_model - $on_flat}]
        puts [format "  %-8s %-12s %-6s %12.1f %12.1f %+12.1f" $corner $label $kind $on_model $on_flat $error]
        puts "             model: $model_ends ends, worst from $model_from to $model_to"
        puts "             flat:  $flat_ends ends, worst from $flat_from to $flat_to"
        lappend figures [format "%s %s %.1f/%.1f ps (%+.1f)" $kind $label $on_model $on_flat $error]
        if {$on_model < 0 || $on_flat < 0} {
            lappend misses [format "%s %s slack %.1f ps on the models, %.1f ps flat" $kind $label $on_model $on_flat]
        }
        # a model may be pessimistic; optimistic beyond the bound it would
        # hide from the level above what the flat timing finds
        if {$error > $optimism} {
            lappend misses [format "%s %s: the models are %.1f ps optimistic, beyond %.1f ps" $kind $label $error $optimism]
        }
    }
}
puts [format "  %-8s tile alone: setup %.1f ps, hold %.1f ps" $corner $tile_setup $tile_hold]

# each model's minimum_period against its level's functional periods
set periods {}
foreach level {tile top} {
    dict for {port period} $signed($level) {
        if {![dict exists $model_period($level) $port]} {
            lappend periods "$level $port none"
            lappend misses "$level model: no minimum_period on its clock pin $port"
            continue
        }
        set least [dict get $model_period($level) $port]
        lappend periods [format "%s %s %.1f/%g ps" $level $port $least $period]
        if {$least > $period} {
            lappend misses [format "%s model: %s minimum_period %.1f ps above %g ps" $level $port $least $period]
        }
    }
    foreach pin [dict keys $model_period($level)] {
        if {![dict exists $signed($level) $pin]} {
            lappend misses "$level model: minimum_period on $pin, which no clock of the constraints reaches"
        }
    }
}
dict for {what count} $counts {
    puts "    allowed: $count x $what"
}
foreach miss $misses {
    puts "MISS: $corner $miss"
}
puts "[expr {[llength $misses] ? "FAIL" : "PASS"}] $check $corner: models/flat [join $figures {, }]; minimum period [join $periods {, }]"
exit [expr {[llength $misses] > 0}]
