# CLOCK OFFSETS OF THE PCLK SPARE CLUSTERS
# Each pclk cluster's flops sit behind the cluster's ICGx2, which the timer passes no edge through while its
# enable is tied low. Their arrival is taken as the gate's clock pin arrival plus the gate's rising clock arc,
# and compared with the mean arrival of the pclk registers, at SS in func.
foreach lib $::env(OFFSET_LIBS) {
    read_liberty $lib
}
read_db $::env(OFFSET_ODB)
read_sdc $::env(OFFSET_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OFFSET_SPEF)

proc fail {message} {
    puts "SPARE OFFSETS FAIL: $message"
    exit 1
}

proc middle_arrival {pin} {
    with_output_to_variable text [list report_arrival $pin]
    if {![regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    return [expr {($early + $late) / 2.0}]
}

# PCLK MEAN
set arrivals {}
foreach pin [all_registers -clock [get_clocks pclk] -edge_triggered -clock_pins] {
    set arrival [middle_arrival $pin]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
if {[llength $arrivals] < 100} {
    fail "only [llength $arrivals] pclk registers have an arrival"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "SPARE OFFSETS: pclk mean %.1f ps over %d registers" $mean [llength $arrivals]]

# CLUSTERS
set offsets {}
foreach gate [get_cells spare_*_gate] {
    set name [get_full_name $gate]
    set clock_pin [get_pins $name/CLK]
    set arrival [middle_arrival $clock_pin]
    if {$arrival eq ""} { continue }
    with_output_to_variable text [list report_dcalc -from $clock_pin -to [get_pins $name/GCLK]]
    set start [string first "CLK ^ -> GCLK ^" $text]
    if {$start < 0 || ![regexp {Delay = ([-0-9.]+)} [string range $text $start end] -> arc]} {
        fail "no rising clock arc for $name"
    }
    set cluster [string range $name 0 end-5]
    set offset [expr {$arrival + $arc - $mean}]
    dict set offsets $cluster $offset
    puts [format "SPARE OFFSETS: %s clock pin %.1f ps, arc %.1f ps, offset %+.1f ps" $cluster $arrival $arc $offset]
}
if {[dict size $offsets] != 2} {
    fail "[dict size $offsets] clusters on pclk, not 2"
}

# NEARER CLUSTER
set nearest ""
dict for {cluster offset} $offsets {
    if {$nearest eq "" || abs($offset) < abs([dict get $offsets $nearest])} { set nearest $cluster }
}
puts "SPARE OFFSETS: port register cluster $nearest"
set out [open $::env(OFFSET_OUT) w]
puts $out "port_register_cluster $nearest"
dict for {cluster offset} $offsets {
    puts $out [format "offset %s %.1f" $cluster $offset]
}
close $out
