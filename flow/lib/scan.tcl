# ============================================================================
# scan.tcl : scan flop swap by database edit
# ============================================================================

# Replaces every DFFHQNx<n> by SDFHx<n> of the same threshold, with SE on the
# scan enable net. Both have QN, so the data polarity stays. Until the chains
# are stitched by location after placement, each SI reads its own QN, which
# holds the pin at a defined value and adds no port load.
proc swap_scan_flops {scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "scan enable net $scan_enable not found"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $old_master -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        set output [dict get $nets QN]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_scan_loop]
            [$scan_inst findITerm QN] connect $output
        }
        [$scan_inst findITerm SI] connect $output
        incr swapped
    }
    puts "scan swap: $swapped flops"
    return $swapped
}
