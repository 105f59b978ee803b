# ============================================================================
# scan_swap.tcl
# Replace every flip-flop by its scan twin
# ============================================================================

source flow/common/libraries.tcl
source flow/common/stage.tcl

load_stage 2_pdn

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findNet scan_en]

# Each DFFHQNx<n> has a scan twin SDFHx<n> of the same flavour with the same
# QN polarity. The twin takes the flop's name, so registers still pair with
# the RTL, and its SI pin stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}
puts "Scan flops swapped in: $swapped"

global_connect

save_stage 3_scan
