# Worst setup and hold slack through each port, over every corner
# A wrong delay on a port off the worst path leaves the worst slack alone, so the check also compares
# the slack of every port.

proc port_slack {port delay} {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.4f $worst]
}

proc write_port_slacks {file} {
    set channel [open $file w]
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
        puts $channel "[get_full_name $port] [port_slack $port max] [port_slack $port min]"
    }
    close $channel
}
