# Worst slack of each port over its paths, shared by the hand-off models and their check

# Keep the worst slack of a path end under a port's name, and whether a max_delay bounds it
proc record_end {table name path_end} {
    upvar 1 $table worst
    if {[$path_end is_unconstrained]} return
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
        dict set worst $name [list $slack [$path_end is_path_delay]]
    }
}

proc output_ends {delay} {
    set worst {}
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        record_end worst [get_full_name [get_property $path_end endpoint]] $path_end
    }
    return $worst
}

# Data arrival of each output's latest (max) or earliest (min) path ending in a rise or a fall, in ps
proc output_arrivals {delay edge} {
    set arrivals {}
    foreach path_end [find_timing_paths -${edge}_to [all_outputs] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set name [get_full_name [get_property $path_end endpoint]]
        set time [expr {[$path_end data_arrival_time] * 1e12}]
        if {[dict exists $arrivals $name]} { set time [tcl::mathfunc::$delay $time [dict get $arrivals $name]] }
        dict set arrivals $name $time
    }
    return $arrivals
}

# Inputs by their paths' startpoints; an input that is never among the worst paths at any
# endpoint is searched on its own
proc input_ends {delay inputs} {
    set worst {}
    foreach path_end [find_timing_paths -from $inputs -path_delay $delay -group_path_count 1000000 \
                          -endpoint_path_count 8 -unique_paths_to_endpoint] {
        record_end worst [get_full_name [get_property $path_end startpoint]] $path_end
    }
    set searched 0
    foreach port $inputs {
        set name [get_full_name $port]
        if {[dict exists $worst $name]} continue
        incr searched
        foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            record_end worst $name $path_end
        }
    }
    puts "port timing: $delay, $searched inputs searched one by one"
    return $worst
}

# Every input but the clocks' sources
proc data_inputs {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
    }
    return $inputs
}
