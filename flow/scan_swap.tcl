# SCAN FLOPS
# Each plain flop becomes its scan twin under the same name, with SE on scan_en. The
# twin has the same D, CLK and QN, so functional connections are copied pin by pin.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
        continue
    }
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        set excluded [expr {$excluded || [string match $pattern $name]}]
    }
    if {$excluded} {
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "Scan: $swapped flops swapped to scan flops"

# CLOCK GATES FROM SYNTHESIS
# Gates that synthesis made from register enables come with their test enable tied low. In
# shift mode their registers must see every scan_clk edge, so the test enable goes to scan_en,
# as it does on the gates that the RTL places (cell u_icg of each clock gate wrapper).
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![string match *.u_icg [$inst getName]]} {
        lappend gates $inst
    }
}
set ties {}
foreach inst $gates {
    set test_enable [$inst findITerm SE]
    set tie_net [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tie_net ne "NULL" && [lsearch $ties $tie_net] < 0} {
        lappend ties $tie_net
    }
}
foreach net $ties {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        odb::dbInst_destroy [[lindex $loads 0] getInst]
        odb::dbNet_destroy $net
    }
}
puts "Scan: [llength $gates] clock gates from synthesis enabled by scan_en"
