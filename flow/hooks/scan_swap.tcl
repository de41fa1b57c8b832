# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 930 "scan swap: port scan_en drives no net"
}

# Replace each flop by its scan twin
# The kit's scan flops have QN only. A flop with Q gets the twin of the same
# edge and an inverter in front of D, so that QN still carries the old Q.
# Until the chains are stitched, each scan input reads the flop's own output.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge has_qn size flavour]} {
        if {[string match DFF* $master_name]} {
            utl::error FLW 931 "scan swap: $master_name ([$inst getName]) has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}${size}_ASAP7_75t_${flavour}]
    if {$twin eq "NULL"} {
        utl::error FLW 932 "scan swap: no SDF${edge}${size} in the $flavour library for [$inst getName]"
    }

    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    if {$has_qn eq "N"} {
        set output [[$inst findITerm QN] getNet]
    } else {
        set output [[$inst findITerm Q] getNet]
    }
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_scan_out"]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm QN] connect $output
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $output

    if {$has_qn eq "N"} {
        [$scan_flop findITerm D] connect $data
    } else {
        set inverted_data [odb::dbNet_create $block "${name}_data_n"]
        set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_${flavour}] "${name}_data_inv"]
        [$inverter findITerm A] connect $data
        [$inverter findITerm Y] connect $inverted_data
        [$scan_flop findITerm D] connect $inverted_data
        incr inverted
    }
    incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops, $inverted of them with an inverter on D"
