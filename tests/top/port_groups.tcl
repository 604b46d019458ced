# PORT GROUPS
# Name, direction and ports of each group whose slack the block and the top must agree on.
set port_groups {
    west_in   in  {obs_* ref_*}
    east_out  out {eq_*}
    apb_in    in  {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}
    apb_out   out {apb_prdata* apb_pready apb_pslverr irq}
    scan_in   in  {scan_in* scan_en}
    scan_out  out {scan_out*}
    test_in   in  {test_mode test_occ_sel}
    reset_in  in  {rst_obs_n rst_kal_n rst_apb_n}
}

# The worst slack in ps of the paths from (in) or to (out) the ports, or "none" where no path is timed.
proc group_slack {ports side direction} {
    if {![llength $ports]} {
        return none
    }
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    format %.3f $worst
}
