# Root buffers behind clock gates of a few flops
#
# The tree builder roots every gated net in a root buffer of the size it
# takes for the whole tree. Behind a gate of a handful of rarely clocked
# flops that buffer draws more power than the flops, so the level sizes it
# down. Returns the buffers.
proc gated_roots {max_flops} {
    set roots {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set loads [input_loads [[$inst findITerm GCLK] getNet]]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {[lsearch -exact $::CLOCK_BUFFERS [[$buffer getMaster] getName]] < 0} continue
        if {[llength [input_loads [[$buffer findITerm Y] getNet]]] > $max_flops} continue
        lappend roots $buffer
    }
    return $roots
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}
