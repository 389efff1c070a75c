# ==========================================================================
# groups.tcl: the path group of a timing path, by its ends and its pins
# ==========================================================================
# The groups are those of the 1.1 GHz plan's timing budget. The first rule
# that matches decides. Names are read without a lane instance's prefix, so
# that a lane's paths fall in the same group alone and in the flat design.

set path_groups {
    "window loop"
    "staging memory address"
    "compare pipeline"
    "probe paths across the inside corner"
    "credit return"
    "result port"
    "reducer"
    "FIFO read side"
    "decoder"
    "dispatcher"
    "crossbar request FIFO"
    "hub cache read and address"
    "lane probe unit"
    "staging memory clock gates"
    "the rest"
}

# The first ten groups are the plan's. The next four were found in the
# first read at 0.909 ns and are not in the plan's list.

proc lane_local {name} {
    regsub {^u_lane[0-3][/.]} $name {} name
    return $name
}

proc any_match {names pattern} {
    foreach name $names {
        if {[regexp -- $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc path_group_of {level startpoint endpoint pins cells} {
    set start [lane_local $startpoint]
    set end   [lane_local $endpoint]
    set local_pins {}
    foreach pin $pins {
        lappend local_pins [lane_local $pin]
    }

    # A lane's scan outputs carry no data in the functional mode, and the
    # top cuts setup to its own scan outputs
    if {[regexp {^scan_out} $end]} {
        return "the rest"
    }
    # The result stream's ports
    if {[regexp {^result_} $start] || [regexp {^result_} $end]} {
        return "result port"
    }
    # Credit return: the crossbar's credit into the lane's credit count
    if {[any_match $local_pins {(^|/)probe_credit}] || [regexp {^u_probe\.credits} $end]} {
        return "credit return"
    }
    # Probe requests and results between the lanes' edges and the crossbar
    if {[any_match $local_pins {(^|/)probe_(req|rsp)_}]} {
        return "probe paths across the inside corner"
    }
    # Lane counts into the reducer, and the reducer itself
    if {[regexp {^u_(reducer|result_slice)\.} $end] || [any_match $local_pins {(^|/)count_}]} {
        return "reducer"
    }
    # The staging memories' pins, reached from the window's next pointer
    if {[regexp {^u_staging\..*u_macro/(addr_in|ce_in)} $end]} {
        return "staging memory address"
    }
    if {[regexp {^u_merge\.u_window_[ab]\.} $end] || [regexp {^u_merge\.(running|fill_count|task_)} $end]} {
        return "window loop"
    }
    if {[regexp {^u_merge\.u_compare\.} $end]} {
        return "compare pipeline"
    }
    if {[regexp {^u_stream_fifo\.} $end] || [regexp {^u_stream_fifo\.} $start]} {
        return "FIFO read side"
    }
    if {[regexp {^u_decoder\.} $end]} {
        return "decoder"
    }
    if {[regexp {^u_dispatcher\.} $end] || [regexp {^(stage_|task_)} $start]} {
        return "dispatcher"
    }
    if {[regexp {^u_probe_path\.u_crossbar\.g_fifo} $end]} {
        return "crossbar request FIFO"
    }
    if {[regexp {^u_probe_path\.u_cache\.} $end] || [regexp {^u_probe_path\.u_cache\..*u_macro/rd_out} $start]} {
        return "hub cache read and address"
    }
    if {[regexp {^u_probe\.} $end]} {
        return "lane probe unit"
    }
    if {[regexp {^u_staging\..*u_clock_gate} $end]} {
        return "staging memory clock gates"
    }
    return "the rest"
}
