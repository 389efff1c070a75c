# ==========================================================================
# scan_enable_timing.tcl: setup and hold of the paths from scan_en
# ==========================================================================

# Writes, for each corner, the worst setup and hold slack of the paths that
# start at the scan_en port and the number of their endpoints, to the log
# and to FILE. A mode that holds scan_en constant has no such path, and says
# so. Endpoints are counted once at each corner and check.
proc report_scan_enable_timing {mode corners file} {
    set channel [open $file w]
    foreach corner $corners {
        foreach {check delay} {setup max hold min} {
            set worst {}
            set endpoints 0
            foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $delay -corner $corner \
                              -group_path_count 1000000 -endpoint_path_count 1] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                incr endpoints
            }
            if {$worst eq ""} {
                set line [format "scan_en mode %-5s corner %s %-5s no timed path" $mode $corner $check]
            } else {
                set line [format "scan_en mode %-5s corner %s %-5s worst_ps %9.1f endpoints %d" \
                    $mode $corner $check $worst $endpoints]
            }
            puts $channel $line
            puts $line
        }
    }
    close $channel
}
