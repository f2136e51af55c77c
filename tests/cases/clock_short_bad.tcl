# A routed core_clk tree without its root delay: the trunk's first
# inverter taken straight from the clock pin's net

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_views
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set first [$block findInst clock_trunk_pin]
set root ""
foreach inst [$block getInsts] {
    if {[string match clock_root_delay* [$inst getName]]} {
        set root $inst
    }
}
if {$first eq "NULL" || $root eq ""} {
    puts stderr "clock_short_bad: the trunk's first inverter or the root delay was not found"
    exit 1
}
set pin_net [[$root findITerm A] getNet]
$first setDoNotTouch 0
$root setDoNotTouch 0
[$first findITerm A] disconnect
[$first findITerm A] connect $pin_net
[$root findITerm A] disconnect
puts "clock_short_bad: [$root getName] taken out ahead of [$first getName]"
write_db $::env(CASE_OUTPUT)
