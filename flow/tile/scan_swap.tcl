# SCAN FLIP-FLOPS
# Each flip-flop becomes the scan flip-flop of the same drive and flavour, under its own name, so that registers
# still pair with the RTL. Shift is enabled by the scan_en port, and every scan input is tied low until the chains
# are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set tie_master [$db findMaster [lindex $tie_low 0]]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie]
[$tie findITerm [lindex $tie_low 1]] connect $scan_tie

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFF([HL])QNx(\d)_(.*)$} [[$inst getMaster] getName] -> edge drive flavour]} {
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$flavour] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $scan_tie
    incr swapped
}
puts "scan flip-flops: $swapped"
