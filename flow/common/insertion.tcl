# The slice's mean clock insertion at a corner, in ps, from its committed
# views (views/kolda_slice/kolda_slice_CORNER.insertion, written by
# flow/handoff/views.tcl as one "CLOCK PS" line a clock).
proc slice_insertion {corner} {
    set path $::env(KOLDA_SLICE_VIEWS)/kolda_slice_$corner.insertion
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line {^clk\s+(-?[0-9]+(?:\.[0-9]*)?)\s*$} $text -> value]} {
        error "insertion: no clk line in $path"
    }
    return $value
}
