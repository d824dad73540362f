# Second late change: the element-disable register

# the register and its write decode, copied from the changed netlist
source $::env(ECO_CONES)

proc disable_bit {element} {
  return [eco::net_of "u_regs.cfg_element_disable\[$element\]\$_DFFE_PP0P_/Q"]
}

# baseline enables, in the order (0,1) (0,2) .. (0,5) (1,2) .. (4,5)
set base 0
for {set a 0} {$a < 6} {incr a} {
  for {set c [expr {$a + 1}]} {$c < 6} {incr c} {
    eco::add_cell eco2_enable_$base sg13g2_nor2_1 \
      [list A [disable_bit $a] B [disable_bit $c] Y eco2_enable_${base}_y]
    incr base
  }
}

# A disabled baseline's weight is cleared where the weights of all eight
# solver slots load, so that solves and calibration updates skip it.
for {set base 0} {$base < 15} {incr base} {
  set weight [eco::root_net "u_solver.u_store.g_slot\[0\].weight_reg\[$base\]\$_DFF_P_/D"]
  eco::expect_loads $weight [format {u_solver.u_store.g_slot[*].weight_reg[%d]*} $base]
  eco::insert_before [eco::loads_of $weight] eco2_weight_$base sg13g2_and2_1 X \
    [list A $weight B eco2_enable_${base}_y]
}

# degraded: set for a reply loaded while any element is disabled, unless overrun
eco::add_cell eco2_any_low sg13g2_or4_1 \
  [list A [disable_bit 0] B [disable_bit 1] C [disable_bit 2] D [disable_bit 3] X eco2_any_low_x]
eco::add_cell eco2_any sg13g2_or3_1 \
  [list A eco2_any_low_x B [disable_bit 4] C [disable_bit 5] X eco2_any_x]
eco::add_cell eco2_any_solved sg13g2_nor2b_1 \
  [list A [eco::net_of {u_solver.buf_overrun$_DFF_P_/Q}] B_N eco2_any_x Y eco2_any_solved_y]
set degraded [eco::root_net {u_solver.result_degraded$_DFFE_PP_/D}]
eco::expect_loads $degraded {u_solver.result_degraded*}
eco::insert_before [eco::loads_of $degraded] eco2_degraded sg13g2_a21o_1 X \
  [list A1 eco2_any_solved_y A2 [eco::net_of {u_solver.loaded$_DFF_PP0_/Q}] B1 $degraded]

# read-back at word 0x005: reg_addr[11:2] == 10'h005
proc address_bit {bit} {
  return [eco::net_of "u_ahb_bridge.u_core_side.reg_addr\[$bit\]\$_DFFE_PP_/Q"]
}
eco::add_cell eco2_hit_high sg13g2_nor4_1 \
  [list A [address_bit 5] B [address_bit 6] C [address_bit 7] D [address_bit 8] Y eco2_hit_high_y]
eco::add_cell eco2_hit_low sg13g2_nor4_1 \
  [list A [address_bit 9] B [address_bit 10] C [address_bit 11] D [address_bit 3] Y eco2_hit_low_y]
eco::add_cell eco2_hit sg13g2_and4_1 \
  [list A eco2_hit_high_y B eco2_hit_low_y C [address_bit 2] D [address_bit 4] X eco2_hit_x]
for {set bit 0} {$bit < 6} {incr bit} {
  set read [eco::root_net "u_regs.reg_rdata\[$bit\]\$_DFF_PP0_/D"]
  eco::expect_loads $read [format {u_regs.reg_rdata[%d]*} $bit]
  eco::insert_before [eco::loads_of $read] eco2_read_$bit sg13g2_a21o_1 X \
    [list A1 eco2_hit_x A2 [disable_bit $bit] B1 $read]
}
