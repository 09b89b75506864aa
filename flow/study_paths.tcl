# Each constraint's port budgets are taken against the built tree, as in sign-off.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. checks flat_load.tcl]

set name [check_env STUDY_NAME]
set delay [check_env STUDY_DELAY]
set window [check_env STUDY_WINDOW]
if {$delay ni {max min}} {
    check_fail "STUDY_DELAY is $delay, not max or min"
}

# owner of a path's start or end: {reference name}, with "port" for a port
# (the top cell owns a port, so a name without a hierarchy separator marks one)
proc owner {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return [list port $name]
    }
    set cell [get_cells -of_objects $pin]
    return [list [get_property $cell ref_name] [get_full_name $cell]]
}

# the block that holds an instance, inside or outside the partitions
proc block_of {instance} {
    set prefix ""
    if {[regexp {^(u_part[0-9])/(.*)$} $instance - part rest]} {
        set prefix "u_part*/"
        set instance $rest
    }
    if {[regexp {^([A-Za-z0-9_]+)[./]} $instance - block]} {
        return $prefix$block
    }
    return "${prefix}registers at the ports"
}

# partition copy of an instance in flat timing, empty outside them
proc partition_of {instance} {
    if {[regexp {^(u_part[0-9])/} $instance - part]} {
        return $part
    }
    return ""
}

# Classes in order of precedence: a path that starts at a memory is a read, one that ends at a
# clock gate is an enable, and so on.
proc path_class {start end} {
    lassign [owner $start] start_ref start_name
    lassign [owner $end] end_ref end_name
    set start_pin [get_full_name $start]
    set end_pin [get_full_name $end]
    if {[string match RM_IHPSG13_2P_* $start_ref]} {
        return "macro read 2P"
    }
    if {[string match RM_IHPSG13_1P_* $start_ref]} {
        return "macro read 1P"
    }
    if {[string match *lgcp* $end_ref] && [string match */GATE $end_pin]} {
        return "clock-gate enable"
    }
    if {[regexp {(^|/)u_remap\.} $start_name] || [regexp {(^|/)u_remap\.} $end_name]} {
        return "remap multiply"
    }
    foreach text [list $start_name $end_name $start_pin $end_pin] {
        if {[regexp {(^|/)(u_merge_arbiter[./]|mrg_)} $text]} {
            return "merge requests"
        }
    }
    if {$start_ref eq "ewa_part" || $end_ref eq "ewa_part"
        || [partition_of $start_name] ne [partition_of $end_name]} {
        return "partition boundary"
    }
    if {$start_ref eq "port" || $end_ref eq "port"} {
        return "port budget"
    }
    return "other [block_of $end_name]"
}

# endpoints within the window, each with its worst path
set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
set worst [sta::worst_slack -$delay]
set failing 0
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    set clock [get_name [get_property $path endpoint_clock]]
    if {$clock ne "sys_clk"} {
        append class " ($clock)"
    }
    if {![info exists count($class)]} {
        set count($class) 0
        set fails($class) 0
        set least($class) $slack
        set from($class) $start
        set to($class) $end
    }
    incr count($class)
    if {$slack < 0.0} {
        incr failing
        incr fails($class)
    }
    if {$slack < $least($class)} {
        set least($class) $slack
        set from($class) $start
        set to($class) $end
    }
}

set check [expr {$delay eq "max" ? "setup" : "hold"}]
puts [format "study: %s %s worst %.3f ns, TNS %.3f ns, %d endpoints failing, %d within %.2f ns" \
    $name $check $worst [total_negative_slack -$delay] $failing [llength $paths] $window]

# one line a class, worst first, then each class's worst path
set order [lsort -real -index 1 [lmap class [array names count] {list $class $least($class)}]]
puts [format "%-40s %9s %8s %9s  %s" class endpoints failing worst "start -> end"]
foreach entry $order {
    set class [lindex $entry 0]
    puts [format "%-40s %9d %8d %+9.3f  %s -> %s" $class $count($class) $fails($class) $least($class) \
        [get_full_name $from($class)] [get_full_name $to($class)]]
}
foreach entry $order {
    set class [lindex $entry 0]
    puts "\nclass $class"
    lassign [owner $from($class)] reference start
    if {$reference eq "port"} {
        set start [get_ports [string map {[ \\[ ] \\]} $start]]
    } else {
        set start [get_cells -of_objects $from($class)]
    }
    report_checks -from $start -to $to($class) -path_delay $delay -fields {slew cap fanout} -digits 3
}

# Paths across the partitions' edge in flat timing, whatever their class. Inside a partition
# they are its port budgets, and at the top its timing model's checks.
set partitions [get_cells -quiet -filter "is_hierarchical" u_part*]
if {[llength $partitions]} {
    set inputs [get_pins -of_objects $partitions -filter "direction == input"]
    set outputs [get_pins -of_objects $partitions -filter "direction == output"]
    foreach {side pins} [list into $inputs "out of" $outputs] {
        set crossing [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 1e6]
        if {[llength $crossing] == 0} {
            check_fail "no timed path $side the partitions"
        }
        set edge_worst [lindex $crossing 0]
        set edge_fails 0
        foreach path $crossing {
            if {[get_property $path slack] < [get_property $edge_worst slack]} {
                set edge_worst $path
            }
            if {[get_property $path slack] < 0.0} {
                incr edge_fails
            }
        }
        puts [format "\nstudy: %s %s the partitions worst %+.3f ns, %d endpoints failing of %d, %s -> %s" $name $side \
            [get_property $edge_worst slack] $edge_fails [llength $crossing] [get_full_name [get_property $edge_worst startpoint]] \
            [get_full_name [get_property $edge_worst endpoint]]]
        report_checks -through $pins -to [get_property $edge_worst endpoint] -path_delay $delay -fields {slew cap fanout} -digits 3
    }
}
