set block [ord::get_db_block]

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
# The spare and revision cells and their tie nets are marked dont_touch, which also bars their pins from
# a new net: the marks are lifted for the move and set again.
proc move {pin_name net_name} {
    set iterm [pin $pin_name]
    set inst [$iterm getInst]
    set from [$iterm getNet]
    set to [net $net_name]
    set marked {}
    foreach object [list $inst $to {*}[expr {$from eq "NULL" ? {} : [list $from]}]] {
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

# nets for the spare outputs, which have none
foreach name {realigned_set realigned_clear_n realigned_hold_n realigned_hold realigned_next_n realigned_next status_read_bit7} {
    odb::dbNet_create $block $name
}

# realigned: spare flop of group 3, set by a realignment while locked, cleared by a STATUS write of bit 7
move spare_03_nand2_0/A _05582_
move spare_03_nand2_0/B {u_reg_core.data\[7\]}
move spare_03_nand2_0/Y realigned_clear_n
move spare_03_nand2_1/A scan_clk_core_10
move spare_03_nand2_1/B realigned_clear_n
move spare_03_nand2_1/Y realigned_hold_n
move spare_03_inv_0/A realigned_hold_n
move spare_03_inv_0/Y realigned_hold
move spare_05_buf_0/A _00334_
move spare_05_buf_0/X realigned_set
move spare_03_nor2_0/A realigned_set
move spare_03_nor2_0/B realigned_hold
move spare_03_nor2_0/Y realigned_next_n
move spare_03_nor2_1/A realigned_next_n
move spare_03_nor2_1/Y realigned_next
move spare_03_flop_0/D realigned_next
move spare_03_flop_0/RESET_B net1397

# read: bit 7 of the register value, with realigned added under the STATUS select
move spare_03_a21o_0/A1 _01143_
move spare_03_a21o_0/A2 scan_clk_core_10
move spare_03_a21o_0/B1 _04986_
move spare_03_a21o_0/X status_read_bit7
move _10342_/A1 status_read_bit7

# the top's spare flops clock in func
move spare_clock_core/GATE spare_04_tiehigh_0_out

# metal revision 1
move _10306_/B2 _05612_
