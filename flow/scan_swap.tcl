set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twin $plain]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $plain]] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    # the scan data pin stays open until the chains are stitched after global placement
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
