# Copy a netlist with one output port turned into a plain wire:
# tclsh drop_port.tcl IN PORT OUT

lassign $argv source port target
set channel [open $source r]
set text [read $channel]
close $channel

# header: the port's name leaves the list of the first module
set start [string first "(" $text]
set end [string first ");" $text $start]
set header [string range $text $start $end]
set names {}
foreach name [split [string range $header 1 end-1] ,] {
    set name [string trim $name]
    if {$name ne $port} {
        lappend names $name
    }
}
set text [string replace $text $start $end "([join $names {, }])"]

# declaration: output becomes wire
set count [regsub -line "^(\\s*)output(\\s+\[^;\]*\\m$port\\s*;)" $text {\1wire\2} text]
if {$count != 1} {
    puts stderr "drop_port: no single output declaration of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
