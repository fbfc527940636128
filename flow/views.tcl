# Hand-off views of the routed block: LEF abstract, Liberty timing model of one corner, SDC

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
set views $::env(VIEWS)
set top sunshiner_srs

set_thread_count $::env(THREADS)
read_db $final_dir/$top.odb
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# One corner a session
# With several corners loaded, the fast model takes the slow clock-to-output, which hides hold
# misses at the top.
if {[llength $corners] != 1} {
    error "views: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
read_spef $final_dir/${top}_$corner.spef

# Each view's first line names the writer's release; it is replaced by a line of the project's, so
# that a view rebuilt from the same layout by another release of the tool reads the same.
proc mark_view {path open close} {
    set stream [open $path r]
    set lines [split [read $stream] \n]
    close $stream
    if {[string match "*generated-by*" [lindex $lines 0]]} {
        set lines [lrange $lines 1 end]
    }
    set mark "$open Hand-off view of sunshiner_srs, written by make views (flow/views.tcl) from the routed layout; views/README.rst names the commit$close"
    set stream [open $path w]
    puts -nonewline $stream [join [linsert $lines 0 $mark] \n]
    close $stream
}

if {"liberty" in $views} {
    write_timing_model -scene $corner -library_name ${top}_$corner $stage_dir/${top}_$corner.lib
    mark_view $stage_dir/${top}_$corner.lib "/*" " */"
}
if {"lef" in $views} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$top.lef
    mark_view $stage_dir/$top.lef "#" ""
}
if {"sdc" in $views} {
    write_sdc $stage_dir/$top.sdc
    mark_view $stage_dir/$top.sdc "#" ""
}
