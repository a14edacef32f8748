proc pin {name} {
    set inst [[ord::get_db_block] findInst [lindex [split $name /] 0]]
    if {$inst eq "NULL"} { error "change: no cell of $name" }
    return [$inst findITerm [lindex [split $name /] 1]]
}
proc net {name} {
    set found [[ord::get_db_block] findNet $name]
    if {$found eq "NULL"} { error "change: no net $name" }
    return $found
}
# The revision cells and their tie nets are marked dont_touch, which also bars their pins from a new net:
# the marks are lifted for the move and set again.
proc move {pin_name net_name} {
    set iterm [pin $pin_name]
    set from [$iterm getNet]
    set to [net $net_name]
    set marked {}
    foreach object [list [$iterm getInst] $to {*}[expr {$from eq "NULL" ? {} : [list $from]}]] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    $iterm disconnect
    $iterm connect $to
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

# geometry table read register at 7.5 ns
# Bit 32 joins the leaf of bits 41 to 45 and 47, whose sinks its longer wire also delays. Bit 35 joins the leaf of
# bits 2, 4, 13 and 17 and delays it the same way. Both registers keep their place and their chain position.
move {u_gen.geometry_data\[32\]$_DFF_P_/CLK} clknet_leaf_88_clock_trunk_12870
move {u_gen.geometry_data\[35\]$_DFF_P_/CLK} clknet_leaf_86_clock_trunk_12870

# metal revision 2
move _10306_/B2 {u_reg_core.g_revision\[0\].u_bit.low}
move _10323_/B2 _05601_
