# DESIGN
# Release 1.4's routed and filled database. SPARE_ECO_OFFSETS names the pclk cluster nearer the mean clock
# arrival, which takes the port register.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_ECO_INPUT).odb
set block [ord::get_db_block]
set output $::env(SPARE_ECO_OUTPUT)

proc fail {message} {
    puts "SPARE ECO FAIL: $message"
    exit 1
}

proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} { fail "no instance $name" }
    return $found
}

# The database keeps a bus register's brackets escaped.
proc register {name} {
    set prefix "[string map {\[ \\\[ \] \\\]} $name]\$_"
    set found {}
    foreach candidate [$::block getInsts] {
        if {[string first $prefix [$candidate getName]] == 0} { lappend found $candidate }
    }
    if {[llength $found] != 1} { fail "[llength $found] instances for register $name" }
    return [lindex $found 0]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $name" }
    return $iterm
}

proc net_at {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$name is open" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    fail "[$net getName] has no driving cell"
}

proc master {inst} {
    return [[$inst getMaster] getName]
}

proc expect {inst pattern what} {
    if {![string match $pattern [master $inst]]} {
        fail "$what is [$inst getName] ([master $inst]), not $pattern"
    }
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# The net that the logic reads from an input port: past its input and hold buffers, each the only load of
# the net before it.
proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { fail "no port $name" }
    set net [$port getNet]
    while 1 {
        set loads [input_loads $net]
        if {[llength $loads] != 1} { break }
        set cell [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [master $cell]]} { break }
        set net [net_at $cell Y]
    }
    return $net
}

# STATE OF RELEASE 1.4
# Each net is found from the registers and ports it serves, and the cells between are checked, so that a
# database other than release 1.4's stops the stage here.
set irq [register u_apb_regs.irq]
set irq_term [driver [net_at $irq D]]
expect $irq_term OA21x* "the irq next-state gate"
set apb_running [net_at $irq_term B]
set apb_reset_sync [driver $apb_running]
if {![string match {u_clock_ctrl.u_apb_reset.retime_stage2$_*} [$apb_reset_sync getName]]} {
    fail "irq is gated by [$apb_reset_sync getName], not the APB reset synchronizer"
}
set apb_reset NULL
foreach iterm [input_loads $apb_running] {
    if {[string match INVx* [master [$iterm getInst]]]} {
        set apb_reset [net_at [$iterm getInst] Y]
        break
    }
}
if {$apb_reset eq "NULL"} { fail "no inverter gives the APB reset from [$apb_running getName]" }
set irq_bits_high [net_at $irq_term A1]

set obs_running [net_at [register u_apb_regs.u_obs_reset_sync.sync_stage2] QN]
set kal_running [net_at [register u_apb_regs.u_kal_reset_sync.sync_stage2] QN]

set enable_term [driver [net_at [register {u_apb_regs.irq_enable[3]}] D]]
expect $enable_term AO32x* "IRQ_ENABLE\[3\]'s next-state gate"
set enable_load [net_at $enable_term A1]
set enable_hold [net_at $enable_term B1]
set inverter [driver $enable_hold]
expect $inverter INVx* "the inverted IRQ_ENABLE load"
if {[net_at $inverter A] ne $enable_load} { fail "[$inverter getName] does not invert [$enable_load getName]" }
if {[net_at $enable_term A3] ne $apb_running} { fail "IRQ_ENABLE\[3\] is not held in the APB reset" }

set pwdata_4 [port_net {apb_pwdata[4]}]
if {[port_net {apb_pwdata[3]}] ne [net_at $enable_term A2]} {
    fail "IRQ_ENABLE\[3\] does not take pwdata\[3\] past its buffers"
}

# The W1C write of IRQ_STATUS is the term that goes with pwdata[3] in bit 3's clear.
set status_term [driver [net_at [register {u_apb_regs.irq_status[3]}] D]]
expect $status_term AND2x* "IRQ_STATUS\[3\]'s next-state gate"
set cell [driver [net_at $status_term B]]
expect $cell AO21x* "IRQ_STATUS\[3\]'s set or keep"
set cell [driver [net_at $cell B]]
expect $cell INVx* "IRQ_STATUS\[3\]'s keep"
set clear_term [driver [net_at $cell A]]
expect $clear_term AO21x* "IRQ_STATUS\[3\]'s clear"
if {[net_at $clear_term A1] ne [port_net {apb_pwdata[3]}]} { fail "IRQ_STATUS\[3\] is not cleared by pwdata\[3\]" }
set status_write [net_at $clear_term A2]

# The local read strobe is the input of prdata's load that is qualified by a low pwrite.
set prdata [register {u_apb_regs.prdata[4]}]
set prdata_next [net_at $prdata D]
set prdata_buffer NULL
set net $prdata_next
while {[regexp {^(BUF|HB)} [master [driver $net]]]} {
    set prdata_buffer [driver $net]
    set net [net_at $prdata_buffer A]
}
if {$prdata_buffer eq "NULL"} { fail "prdata\[4\] has no buffer on its next state" }
set prdata_old $net
set prdata_term [driver $prdata_old]
expect $prdata_term AO22x* "prdata\[4\]'s next-state gate"
set cell [driver [net_at $prdata_term A2]]
while {[string match INVx* [master $cell]] || [string match BUFx* [master $cell]]} {
    set cell [driver [net_at $cell A]]
}
expect $cell OR3x* "prdata's load"
set pwrite [port_net apb_pwrite]
set local_read NULL
foreach name {A B C} {
    set term [driver [net_at $cell $name]]
    if {![string match AND3x* [master $term]]} { continue }
    foreach input {A B C} {
        set inverter [driver [net_at $term $input]]
        if {[string match INVx* [master $inverter]] && [net_at $inverter A] eq $pwrite} {
            set local_read [net_at $cell $name]
        }
    }
}
if {$local_read eq "NULL"} { fail "no term of prdata's load is qualified by a low pwrite" }
set paddr_2 [port_net {apb_paddr[2]}]
set paddr_3 [port_net {apb_paddr[3]}]
set paddr_4 [port_net {apb_paddr[4]}]

foreach name {apb_running apb_reset irq_bits_high obs_running kal_running enable_load enable_hold pwdata_4 \
        status_write prdata_old local_read paddr_2 paddr_3 paddr_4} {
    puts "SPARE ECO: $name is [[set $name] getName]"
}

# SPARE CLUSTERS
# The pclk clusters hold the flops, and the full clusters within reach of them hold the gates.
set chosen {}
set stream [open $::env(SPARE_ECO_OFFSETS)]
foreach line [split [read $stream] \n] {
    if {[regexp {^offset (\S+) } $line -> cluster]} { lappend pclk_clusters $cluster }
    regexp {^port_register_cluster (\S+)$} $line -> chosen
}
close $stream
if {![info exists pclk_clusters] || [llength $pclk_clusters] != 2 || $chosen ni $pclk_clusters} {
    fail "the offsets name no two pclk clusters with the port register's"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set reach $::env(SPARE_ECO_REACH_UM)
set clusters {}
foreach gate [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_gate$} [$gate getName] -> cluster]} { continue }
    set near 0
    foreach pclk $pclk_clusters {
        if {[distance [centre $gate] [centre [inst ${pclk}_gate]]] <= $reach} { set near 1 }
    }
    if {$near} { lappend clusters $cluster }
}
puts "SPARE ECO: clusters within $reach um of the pclk clusters: [lsort -dictionary $clusters]"

set free [dict create]
foreach cluster $clusters {
    foreach role {nand_0 nand_1 nor_0 nor_1 aoi oai inv_0 inv_1 xor buffer hold} {
        set cell [inst ${cluster}_$role]
        if {[[pin $cell Y] getNet] ne "NULL"} { fail "[$cell getName] is already in use" }
        dict lappend free [regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [master $cell] {}] $cell
    }
}

# spare KIND ANCHOR takes the free spare of that kind nearest to the anchor cell.
proc spare {kind anchor} {
    set best ""
    foreach cell [dict get $::free $kind] {
        set gap [distance [centre $cell] [centre $anchor]]
        if {$best eq "" || $gap < $best_gap} {
            set best $cell
            set best_gap $gap
        }
    }
    if {$best eq ""} { fail "no $kind left within reach" }
    dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
    lappend ::used $best
    return $best
}

# CHANGES
# Every net that gains or loses a pin is routed again.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

proc wire {inst pin net} {
    set iterm [pin $inst $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# gate KIND ANCHOR OUTPUT {PIN NET ..} wires a spare gate of the kind near the anchor.
proc gate {kind anchor output inputs} {
    set cell [spare $kind $anchor]
    $cell setDoNotTouch 0
    foreach {name net} $inputs {
        wire $cell $name $net
    }
    wire $cell Y $output
    $cell setDoNotTouch 1
    puts "SPARE ECO: [$cell getName] ([master $cell]) drives [$output getName]"
    return $cell
}

foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} { $net setDoNotTouch 0 }
}

# REGISTERS
# IRQ_ENABLE[4] takes pwdata, so it is a port register and goes to the cluster nearer the mean arrival. The
# other cluster holds IRQ_STATUS[4] and the last DOMAIN_STATUS value. Each used cluster's gate is enabled
# from its tie-high net, so its flops load at every pclk edge.
set other [lsearch -inline -not -exact $pclk_clusters $chosen]
set registers [dict create enable ${chosen}_flop_0 status ${other}_flop_0 last ${other}_flop_1]
set used {}
dict for {role name} $registers {
    set flop [inst $name]
    expect $flop SDFHx1* "the spare flop $name"
    set $role $flop
    set ${role}_low [net_at $flop QN]
    lappend used $flop
}
foreach cluster [list $chosen $other] {
    set gate [inst ${cluster}_gate]
    $gate setDoNotTouch 0
    wire $gate ENA [net_at [inst ${cluster}_tie_high] H]
    lappend used $gate
}

# LAST DOMAIN_STATUS
set last_next [new_net u_apb_regs.domain_reset_last_next]
gate AOI22 $irq $last_next [list A1 $obs_running A2 $kal_running B1 $apb_reset B2 $apb_reset]
wire $last D $last_next

# IRQ_STATUS[4]
# Set when a domain was in reset at the edge before and none is now, kept unless a write of 1 clears it.
set clear_low [new_net u_apb_regs.domain_reset_clear_n]
gate NAND2 $irq $clear_low [list A $status_write B $pwdata_4]
set clear [new_net u_apb_regs.domain_reset_clear]
gate INV $irq $clear [list A $clear_low]
set any_reset [new_net u_apb_regs.domain_in_reset]
gate NAND2 $irq $any_reset [list A $obs_running B $kal_running]
set status_set [new_net u_apb_regs.domain_reset_status_set]
gate OAI22 $irq $status_set [list A1 $status_low A2 $clear B1 $last_low B2 $any_reset]
set status_set_low [new_net u_apb_regs.domain_reset_status_set_n]
gate INV $irq $status_set_low [list A $status_set]
set status_next [new_net u_apb_regs.domain_reset_status_next]
gate NOR2 $irq $status_next [list A $apb_reset B $status_set_low]
wire $status D $status_next

# IRQ_ENABLE[4]
# The load term of bits 0 to 3 already holds the APB reset, so pwdata[4] is gated by it alone.
set enable_data_low [new_net u_apb_regs.domain_reset_enable_data_n]
gate NAND2 $irq $enable_data_low [list A $pwdata_4 B $apb_running]
set enable_next [new_net u_apb_regs.domain_reset_enable_next]
gate OAI22 $irq $enable_next [list A1 $enable_hold A2 $enable_data_low B1 $enable_load B2 $enable_low]
wire $enable D $enable_next

# IRQ
set irq_bit [new_net u_apb_regs.domain_reset_irq]
gate NOR2 $irq $irq_bit [list A $status_low B $enable_low]
set irq_bit_low [new_net u_apb_regs.domain_reset_irq_n]
gate INV $irq $irq_bit_low [list A $irq_bit]
set irq_bits_low [new_net u_apb_regs.irq_bits_high_n]
gate INV $irq $irq_bits_low [list A $irq_bits_high]
set irq_bits [new_net u_apb_regs.irq_bits_high]
gate NAND2 $irq $irq_bits [list A $irq_bits_low B $irq_bit_low]
wire $irq_term A1 $irq_bits

# PRDATA[4]
# A local read can only address ID, CONFIG, DOMAIN_STATUS, IRQ_STATUS or IRQ_ENABLE, so paddr[4:2] tells them
# apart. Bit 4 is 1 for ID already, and the new term adds CONFIG, IRQ_STATUS[4] and IRQ_ENABLE[4].
set status_or_other [new_net u_apb_regs.read_status_or_config]
gate NAND2 $prdata $status_or_other [list A $paddr_3 B $status_low]
set config_or_status_low [new_net u_apb_regs.read_config_or_status_n]
gate NAND2 $prdata $config_or_status_low [list A $paddr_2 B $status_or_other]
set config_or_status [new_net u_apb_regs.read_config_or_status]
gate INV $prdata $config_or_status [list A $config_or_status_low]
set paddr_4_low [new_net u_apb_regs.read_paddr_4_n]
gate INV $prdata $paddr_4_low [list A $paddr_4]
set enable_read [new_net u_apb_regs.read_enable]
gate NOR2 $prdata $enable_read [list A $paddr_4_low B $enable_low]
set read_bit_low [new_net u_apb_regs.read_bit_4_n]
gate AOI22 $prdata $read_bit_low [list A1 $local_read A2 $config_or_status B1 $local_read B2 $enable_read]
set prdata_old_low [new_net u_apb_regs.prdata_4_next_n]
gate INV $prdata $prdata_old_low [list A $prdata_old]
set prdata_new [new_net u_apb_regs.prdata_4_next]
gate NAND2 $prdata $prdata_new [list A $prdata_old_low B $read_bit_low]
wire $prdata_buffer A $prdata_new

foreach net [$block getNets] {
    if {[regexp {^spare_[0-9]+_(low|high)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# SPARES USED
set kinds [dict create]
foreach cell $used {
    dict incr kinds [master $cell]
}
puts "SPARE ECO: [llength $used] spares used"
dict for {kind count} $kinds {
    puts "SPARE ECO: $count $kind"
}
foreach cell [lsort -unique $used] {
    puts "SPARE ECO: used [$cell getName] ([master $cell]) at [centre $cell]"
}

# ROUTING
# Only the changed nets are taken up. Every cell keeps its place, so the fill stays.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "SPARE ECO: [dict size $touched] nets to route: [lsort -dictionary [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_spare_eco_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_placement

# RESULT
write_db $output.odb
