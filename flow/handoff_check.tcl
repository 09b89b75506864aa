foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# nothing of the flow or the sign-off installation may be needed
set stream [open $::env(SDC)]
set text [read $stream]
close $stream
foreach pattern {{^\s*source\s} {::env} {/opt/} {at_mean_arrival} {mean_clock_arrival}} {
    if {[regexp -line -- $pattern $text found]} {
        puts "handoff: $::env(SDC) uses '$found'"
        exit 1
    }
}

# every message of the constraints counts, since an unmatched object is only a warning
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set report [sta::redirect_string_end]
puts -nonewline $report
if {$failed} {
    puts "Error: $message"
}
set messages [regexp -all -line {^(Warning|Error)} $report]
if {$failed || $messages} {
    puts "handoff: $::env(SDC) does not read cleanly, [expr {$messages + $failed}] messages"
    exit 1
}
puts "handoff: read $::env(SDC), [llength [all_clocks]] clocks, no messages"
