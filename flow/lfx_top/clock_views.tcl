proc quoted_after {text start key} {
    set at [string first $key $text $start]
    if {$at < 0} {
        return ""
    }
    set open [string first "\"" $text $at]
    set close [string first "\"" $text [expr {$open + 1}]]
    split [string map {" " ""} [string range $text [expr {$open + 1}] [expr {$close - 1}]]] ,
}
proc view_table {text timing_type} {
    set at [string first "timing_type : $timing_type;" $text]
    set rise [string first "cell_rise(" $text $at]
    if {$at < 0 || $rise < 0} {
        error "clock report: the tile's view has no $timing_type"
    }
    set template [string range $text [expr {$rise + 10}] [expr {[string first ")" $text $rise] - 1}]]
    set values [quoted_after $text $rise values]
    set index [quoted_after $text [string first "lu_table_template($template)" $text] index_1]
    if {![llength $index] || [llength $index] != [llength $values]} {
        error "clock report: the tile's $timing_type table does not match its template $template"
    }
    list $index $values
}
proc interpolate {table slew} {
    lassign $table index values
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
proc read_insertion {path} {
    set source [open $path]
    set text [read $source]
    close $source
    list [view_table $text min_clock_tree_path] [view_table $text max_clock_tree_path]
}
