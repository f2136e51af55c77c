# Per-layer overflow table of a global route log

# Copies the first congestion table in the log to path, one row a layer and
# a total row. Raises an error where the table is missing, a row can't be
# read or the layers don't add up to the total, so that no partial table
# is written.
proc write_overflow_table {log path} {
    set lines [split $log \n]
    set start [lsearch -regexp $lines {^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total}]
    if {$start < 0} {
        error "no per-layer congestion table in the router's log"
    }

    set number {(\d+)}
    set row_pattern "^(\\S+)\\s+$number\\s+$number\\s+(\[\\d.\]+)%\\s+$number\\s*/\\s*$number\\s*/\\s*$number\\s*\$"
    set rows {}
    set total {}
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^-+\s*$} $line]} {
            continue
        }
        if {![regexp $row_pattern $line -> layer resource demand usage max_h max_v overflow]} {
            error "unreadable line in the congestion table: '$line'"
        }
        if {$layer eq "Total"} {
            set total [list $resource $demand $usage $max_h $max_v $overflow]
            break
        }
        lappend rows [list $layer $resource $demand $usage $max_h $max_v $overflow]
    }
    if {$total eq {}} {
        error "the congestion table has no Total row"
    }
    if {[llength $rows] == 0} {
        error "the congestion table has no layers"
    }

    set sum 0
    foreach row $rows {
        incr sum [lindex $row end]
    }
    if {$sum != [lindex $total end]} {
        error "the layers' overflow adds up to $sum, the table's total is [lindex $total end]"
    }

    set format "%-8s %10s %10s %8s %6s %6s %9s"
    set text [format $format layer resource demand usage max_h max_v overflow]\n
    foreach row [concat $rows [list [list total {*}$total]]] {
        lset row 3 [lindex $row 3]%
        append text [format $format {*}$row]\n
    }
    set file [open $path w]
    puts -nonewline $file $text
    close $file
    return [lindex $total end]
}
