# Start of every stage: settings, kit and the checks that stop a stage

set LEVEL $::env(LEVEL)
set BUILD_DIR $::env(BUILD_DIR)
set REPORTS_DIR $BUILD_DIR/reports
file mkdir $REPORTS_DIR
source flow/asap7.tcl
source flow/$LEVEL.tcl
set_thread_count $::env(THREADS)

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

# A tool's own hook for this point of the flow, where the project has one.
proc hook {point} {
    set file $::env(PNR_HOOKS)/$point.tcl
    if {[file exists $file]} {
        puts "hook $file"
        uplevel #0 [list source $file]
    }
}

proc read_kit {} {
    read_lef $::TECH_LEF
    foreach lef $::SC_LEF {
        read_lef $lef
    }
    foreach lib $::SLOW_LIB_FILES {
        read_liberty $lib
    }
}

# Macros and hardened blocks of the level, from the Makefile: their
# abstracts, and their timing views after the kit's
proc read_blocks {} {
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
    foreach lib [concat $::env(MACRO_LIBS) $::env(BLOCK_LIBS)] {
        read_liberty $lib
    }
}

# Constraints of one mode. The timer only warns of a name that matches
# nothing, and such a line would silently constrain less, so any warning or
# error while the file is read stops the stage.
proc read_constraints {mode} {
    set file constraints/$::LEVEL.$mode.sdc
    tee -variable ::sdc_messages [list read_sdc $file]
    set faults [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $::sdc_messages]
    if {[llength $faults]} {
        stop "$file: [join $faults {; }]"
    }
}

# wire values of the kit, and the clock on M5
proc set_wires {} {
    source $::SET_RC_TCL
    set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER
}

# Every supply pin on a net, and each supply net one connected grid.
proc check_supplies {args} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        stop "$open supply pins on no net"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            stop "power grid $net: $message"
        }
    }
}

# Every endpoint timed, every register clocked, no combinational loop.
# A level's ASYNC_INPUTS need no input delay: their constraints bound them
# with set_max_delay.
proc check_constrained {} {
    tee -variable ::setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops -no_input_delay -no_output_delay}
    if {[info exists ::ASYNC_INPUTS] && [regexp {(Warning: There are \d+ input ports missing set_input_delay\.\n)((?:  \S+\n?)+)} \
            $::setup_messages block header names]} {
        set missing [lmap name [split [string trim $names] \n] {
            if {[string trim $name] in $::ASYNC_INPUTS} continue
            string trim $name
        }]
        set rest [expr {[llength $missing] ? "$header  [join $missing "\n  "]\n" : ""}]
        set ::setup_messages [string map [list $block $rest] $::setup_messages]
    }
    # Behind a built tree the timer also lists input ports that drive
    # nothing (AXI bits that the slave never reads) as unconstrained
    # endpoints. They have a delay and nothing to time, so they are dropped.
    if {[regexp {(Warning: There are \d+ unconstrained endpoints\.\n)((?:  \S+\n?)+)} \
            $::setup_messages block header names]} {
        set block_db [ord::get_db_block]
        set left [lmap name [split [string trim $names] \n] {
            set name [string trim $name]
            set bterm [$block_db findBTerm $name]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
                    && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} continue
            set name
        }]
        set rest [expr {[llength $left] ? "$header  [join $left "\n  "]\n" : ""}]
        set ::setup_messages [string map [list $block $rest] $::setup_messages]
    }
    if {[string trim $::setup_messages] ne ""} {
        stop "check_setup is not clean"
    }
}

# Checkpoint of a stage: database, DEF and netlist
proc write_stage {name} {
    write_db $::BUILD_DIR/$name.odb
    write_def $::BUILD_DIR/$name.def
    write_verilog $::BUILD_DIR/$name.v
}
