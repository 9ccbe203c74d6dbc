# ============================================================================
# scan_swap.tcl    plain flops to their scan twins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set twins {}
foreach {plain twin output} $scan_twins {
    dict set twins $plain [list $twin $output]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: the design has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ============================================================================
# Swap
# ============================================================================

# SE joins scan_en now. SI takes the flop's own output until the chains are
# stitched after the first placement, so no tie net spans the die meanwhile.
# A twin with QN only, standing in for a flop with Q, gets an inverter on D:
# the register then keeps the polarity of its state and its output.
set scan_enable [port_net scan_en]
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
        continue
    }
    if {![dict exists $twins $base]} {
        if {[string match DFF* $base]} {
            error "scan: flop [$inst getName] of $master_name has no scan twin"
        }
        continue
    }
    lassign [dict get $twins $base] twin output
    set twin_master [$db findMaster ${twin}_$suffix]
    if {$twin_master eq "NULL"} {
        error "scan: no master ${twin}_$suffix"
    }

    set name     [$inst getName]
    set clock    [[$inst findITerm CLK] getNet]
    set data     [[$inst findITerm D] getNet]
    set state    [[$inst findITerm $output] getNet]
    set location [$inst getLocation]
    set orient   [$inst getOrient]

    set scan [odb::dbInst_create $block $twin_master ${name}__scan]
    $scan setLocation {*}$location
    $scan setOrient $orient
    [$scan findITerm CLK] connect $clock
    [$scan findITerm QN]  connect $state
    [$scan findITerm SE]  connect $scan_enable
    [$scan findITerm SI]  connect $state

    if {$output eq "QN"} {
        [$scan findITerm D] connect $data
    } else {
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_$suffix] ${name}__scan_inv]
        set inverted_data [odb::dbNet_create $block ${name}__scan_d]
        [$inverter findITerm A] connect $data
        [$inverter findITerm Y] connect $inverted_data
        [$scan findITerm D] connect $inverted_data
        incr inverted
    }

    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "Scan swap"
puts [format "  flops swapped       %8d" $swapped]
puts [format "  inverters on D      %8d" $inverted]

# ============================================================================
# Checkpoint
# ============================================================================

report_design_area
write_db  $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
