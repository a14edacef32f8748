source [file join [file dirname [info script]] common.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]

# wiring faults of the start, which the routing stage must not exceed
set fh [open $build_dir/eco_1_netlist.wiring w]
puts $fh [check_wiring]
close $fh

remove_fillers

# nets whose pins change, for the routing stage
set touched {}

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_netlist: no cell $name"
    }
    return $master
}

proc old_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_netlist: no instance $name in the start"
    }
    return $inst
}

set net_count 0
proc new_net {name} {
    set block [ord::get_db_block]
    if {$name eq ""} {
        set name "eco_net_[incr ::net_count]"
    }
    if {[$block findNet $name] ne "NULL"} {
        error "eco_netlist: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

proc connect {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_netlist: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
}

proc q_of {name} {
    return [[[old_inst $name] findITerm Q] getNet]
}

# the net that a buffer chain starts from, so that a tap takes a signal where it is made
proc source_net {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]
                && ![string match {sg13g2_dlygate*} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc d_of {name} {
    source_net [[[old_inst $name] findITerm D] getNet]
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# An old net at Liberty's fanout limit hands one of its loads to a new buffer, which takes the new
# loads as well.
set max_fanout 8
set tapped [dict create]
proc room {net} {
    global max_fanout tapped
    set name [$net getName]
    if {[dict exists $tapped $name]} {
        set net [dict get $tapped $name]
    }
    if {[string match eco_* [$net getName]] || [loads_of $net] < $max_fanout} {
        return $net
    }
    set buffer [odb::dbInst_create [ord::get_db_block] [master_of sg13g2_buf_2] eco_tap_[dict size $tapped]]
    set output [new_net [$buffer getName]_out]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set moved $iterm
        }
    }
    set moved_inst [$moved getInst]
    set moved_pin [[$moved getMTerm] getName]
    connect $moved_inst $moved_pin $output
    connect $buffer A $net
    connect $buffer X $output
    dict set tapped $name $output
    puts "eco_netlist: $name at the fanout limit; [$moved_inst getName]/$moved_pin and the new loads moved to [$buffer getName]"
    return $output
}

proc gate {name master connections} {
    set inst [odb::dbInst_create [ord::get_db_block] [master_of $master] $name]
    set output [new_net ${name}_out]
    foreach {pin net} $connections {
        if {[[$inst findITerm $pin] getIoType] eq "OUTPUT"} {
            connect $inst $pin $output
        } else {
            connect $inst $pin [room $net]
        }
    }
    return $output
}

# New registers are scan flops from the start, named as synthesis names them, and take their reset from
# the tree of an old register of the same module. Clock, scan enable and scan data are joined in the tree
# stage. The database keeps the brackets of a register's name escaped, as the old registers have them.
proc register {name d_net reference} {
    global scan_twin
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create [ord::get_db_block] [master_of [dict get $scan_twin sg13g2_dfrbpq_1]] $name]
    connect $inst D $d_net
    connect $inst Q [new_net [regsub {\$.*} $name {}]]
    odb::dbStringProperty_create $inst eco_reset_like $reference
    return [[$inst findITerm Q] getNet]
}

# signals of the generator and the register core
# The zone tick is the net that drives the partitions' zone_tick pins. The D input of start_delay[0]
# is the zone tick of a running generator that is not stopping, and the D input of take_zone equals
# next_take_zone whenever that holds, so their AND is the take of the line's last zone.
set zone_tick_source [source_net [[[old_inst u_lanes0] findITerm zone_tick] getNet]]
set tick_not_stopping [d_of "u_gen.start_delay\[0\]\$_DFF_PP0_"]
set take_zone_next [d_of "u_gen.take_zone\$_DFFE_PP0P_"]
set stopping [q_of "u_gen.stopping\$_DFFE_PP0P_"]
set take_zone [q_of "u_gen.take_zone\$_DFFE_PP0P_"]
set generator_state1 [q_of "u_gen.state\[1\]\$_DFFE_PP0P_"]
set enable [q_of "u_reg_core.enable\$_DFFE_PP0P_"]
set pending [q_of "u_reg_core.pending\$_DFFE_PP0P_"]
set data6 [q_of "u_reg_core.data\[6\]\$_DFFE_PP_"]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set address($bit) [q_of "u_reg_core.address\[$bit\]\$_DFFE_PP0P_"]
}
set core_state0 [q_of "u_reg_core.state\[0\]\$_DFFE_PP0P_"]
set core_state1 [q_of "u_reg_core.state\[1\]\$_DFFE_PP0P_"]
set write [q_of "u_reg_core.write\$_DFFE_PP0P_"]

# The zone tick reaches all four partitions and is late in the cycle, so the new logic takes it through a
# buffer of its own, which adds one load to that net.
set zone_tick [gate eco_zone_tick sg13g2_buf_2 [list A $zone_tick_source X {}]]

# line count: cleared at a stopping zone tick, counted at a zone tick that ends a take zone in
# prologue or run (state bit 1)
# The zone tick comes late in the cycle, so the carries are formed from the count alone and the step
# joins each bit at the end.
# the clear and the step are made twice, once for each half of the count, within the fanout limit
foreach half {0 1} {
    set clear_half($half) [gate eco_line_clear_$half sg13g2_and2_1 [list A $zone_tick B $stopping X {}]]
    set step_half($half) [gate eco_line_step_$half sg13g2_and3_1 [list A $zone_tick B $generator_state1 C $take_zone X {}]]
}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set name "u_gen.line_number\[$bit\]\$_DFFE_PP0P_"
    set line_d($bit) [new_net ""]
    set line($bit) [register $name $line_d($bit) "u_gen.take_zone\$_DFFE_PP0P_"]
}
set carry ""
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set count_clear $clear_half([expr {$bit / 8}])
    set count_step $step_half([expr {$bit / 8}])
    if {$bit == 0} {
        set step_not [gate eco_line_step_not_0 sg13g2_inv_1 [list A $count_step Y {}]]
    } else {
        set step_not [gate eco_line_step_not_$bit sg13g2_nand2_1 [list A $count_step B $carry Y {}]]
    }
    set sum [gate eco_line_sum_$bit sg13g2_xnor2_1 [list A $line($bit) B $step_not Y {}]]
    set inst [odb::dbInst_create $block [master_of sg13g2_nor2b_1] eco_line_next_$bit]
    connect $inst A $count_clear
    connect $inst B_N $sum
    connect $inst Y $line_d($bit)
    if {$bit == 0} {
        set carry $line(0)
    } elseif {$bit < 15} {
        set carry [gate eco_line_carry_$bit sg13g2_and2_1 [list A $carry B $line($bit) X {}]]
    }
}

# command decode of the register core: an access cycle (state 1) that reads or writes 0x0002 or 0x0010
set zero_a [gate eco_command_zero_a sg13g2_nor4_1 [list A $address(0) B $address(2) C $address(3) D $address(5) Y {}]]
set zero_b [gate eco_command_zero_b sg13g2_nor4_1 [list A $address(6) B $address(7) C $address(8) D $address(9) Y {}]]
set zero_c [gate eco_command_zero_c sg13g2_nor4_1 [list A $address(10) B $address(11) C $address(12) D $address(13) Y {}]]
set zero_d [gate eco_command_zero_d sg13g2_nor2_1 [list A $address(14) B $address(15) Y {}]]
set zero [gate eco_command_zero sg13g2_and4_1 [list A $zero_a B $zero_b C $zero_c D $zero_d X {}]]
set line_address [gate eco_command_line sg13g2_nor2b_1 [list A $address(1) B_N $address(4) Y {}]]
set status_address [gate eco_command_status sg13g2_nor2b_1 [list A $address(4) B_N $address(1) Y {}]]
set not_access_read [gate eco_command_not_read sg13g2_nor2_1 [list A $core_state1 B $write Y {}]]
set access_read [gate eco_command_read sg13g2_and2_1 [list A $not_access_read B $core_state0 X {}]]
set write_not_table [gate eco_command_not_table sg13g2_nor2b_1 [list A $core_state1 B_N $write Y {}]]
set access_write [gate eco_command_write sg13g2_and2_1 [list A $write_not_table B $core_state0 X {}]]

# STATUS.repeated: set by a take that finds pending clear with the enable high, and cleared by a write
# of one to bit 6, the set winning
set take_enabled [gate eco_repeat_take sg13g2_and3_1 [list A $tick_not_stopping B $take_zone_next C $enable X {}]]
set repeat [gate eco_repeat sg13g2_nor2b_1 [list A $pending B_N $take_enabled Y {}]]
set clear [gate eco_repeat_clear sg13g2_and4_1 [list A $zero B $status_address C $access_write D $data6 X {}]]
set repeated_d [new_net ""]
set repeated [register "u_reg_core.repeated\$_DFFE_PP0P_" $repeated_d "u_reg_core.pending\$_DFFE_PP0P_"]
set kept [gate eco_repeat_kept sg13g2_nor2b_1 [list A $clear B_N $repeated Y {}]]
set inst [odb::dbInst_create $block [master_of sg13g2_or2_1] eco_repeat_next]
connect $inst A $repeat
connect $inst B $kept
connect $inst X $repeated_d

# read path of LINE and STATUS bit 6
# In 1.0 both read zero, so the new value is ORed into the D input of each read data register.
foreach half {0 1} {
    set line_read_half($half) [gate eco_read_line_$half sg13g2_and3_1 [list A $zero B $line_address C $access_read X {}]]
}
set status_read [gate eco_read_status sg13g2_and3_1 [list A $zero B $status_address C $access_read X {}]]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    set register [old_inst "u_reg_core.read_data\[$bit\]\$_DFFE_PP_"]
    set old_d [[$register findITerm D] getNet]
    set new_d [gate eco_read_data_$bit sg13g2_a21o_1 [list A1 $line_read_half([expr {$bit / 8}]) A2 $line($bit) B1 $old_d X {}]]
    if {$bit == 6} {
        set new_d [gate eco_read_data_6_status sg13g2_a21o_1 [list A1 $status_read A2 $repeated B1 $new_d X {}]]
    }
    connect $register D $new_d
}

set fh [open $build_dir/eco_1_netlist.nets w]
puts $fh [join [lsort -unique $touched] \n]
close $fh
puts "eco_netlist: [llength [lsort -unique $touched]] nets touched"

write_db $build_dir/eco_1_netlist.odb
