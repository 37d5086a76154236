source flow/lib/common.tcl
source flow/lib/eco.tcl
source flow/lib/spare_eco.tcl

# BASE DATABASE
read_db $::env(ECO_START_DB)
set before [eco_snapshot]

# REQUEST REGISTERS
# Every register has only a QN output, so the address bits come inverted. Address bit 0 stands far east, so the
# decoder's own gate of bits 1 and 0 is taken for it.
set address_n {}
foreach bit {0 1 2 3 4} {
  lappend address_n [eco_pin_net [eco_register u_cfg_decoder.req_addr\[$bit\]] QN]
}
lassign $address_n address0_n address1_n address2_n address3_n address4_n
set address0_buffered [eco_gate_of BUF* [list $address0_n]]
set address_low_nonzero [eco_gate_of NAND2* [list $address1_n $address0_buffered]]

# The top read select is read_pipe[1] with target 16. The decoder makes it inverted on one gate.
set target_n {}
foreach bit {0 1 2 3 4} {
  lappend target_n [eco_pin_net [eco_register u_cfg_decoder.req_target\[$bit\]] QN]
}
set read_pipe1 [eco_gate_of INV* [list [eco_pin_net [eco_register u_cfg_decoder.read_pipe\[1\]] QN]]]
set target_low_n [eco_gate_of NAND2* [lrange $target_n 2 3]]
set target_low [lmap bit {0 1} {eco_gate_of INV* [list [lindex $target_n $bit]]}]
set target_other [eco_gate_of OR4* [concat $target_low [list $target_low_n [lindex $target_n 4]]]]
set target_top [eco_gate_of INV* [list $target_other]]
set top_read_n [eco_gate_of NAND2* [list $target_top $read_pipe1]]

# HOLD BUFFER CHAINS
# Bits 0 and 5 of the top read data reach their registers through hold buffers, and cfg_in_ready its port. A
# chain is followed back from the pin that it feeds to the net ahead of its first buffer.
proc hold_chain_head {load} {
  set net [$load getNet]
  while {1} {
    lassign [eco_driver $net] driver master
    if {![string match HB* $master] || [llength [$net getITerms]] != 2} {
      break
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
  return [list $load $net]
}

# The fix joins the read data ahead of the buffers, so that the new paths keep that delay.
lassign [hold_chain_head [[eco_register u_cfg_decoder.top_rdata\[0\]] findITerm D]] rdata0_load rdata0_before
lassign [hold_chain_head [[eco_register u_cfg_decoder.top_rdata\[5\]] findITerm D]] rdata5_load rdata5_before

# REVISION READ
# Address 8 of target 16 read nothing before, so the two bits are ORed into the top read data. The fix takes the
# two groups of the north band: the one beside the read data registers gives the ORs and the address NAND, whose
# pins in the other group left the router with spacing errors among the held wires.
set decode spare_g5
set merge spare_g4
set upper_n [eco_spare $merge NAND2x1 [list A $address2_n B $address4_n] eco_revision_upper_n \
  "address bit 4 or 2 set"]
set address_zero [eco_spare $decode NOR2x1 [list A $upper_n B $address_low_nonzero] eco_revision_address_zero \
  "address bits 4, 2, 1 and 0 clear"]
set address3_read [eco_spare $decode NOR2x1 [list A $address3_n B $top_read_n] eco_revision_address3_read \
  "top register read with address bit 3 set"]
set select [eco_spare $decode AND2x2 [list A $address_zero B $address3_read] eco_revision_select \
  "read of target 16, address 8"]
set rdata0_next [eco_spare $merge OR2x2 [list A $rdata0_before B $select] eco_revision_rdata0 \
  "top read data bit 0 with REVISION bit 0"]
set rdata5_next [eco_spare $merge AO22x1 [list A1 $rdata5_before A2 $rdata5_before B1 $select B2 $select] \
  eco_revision_rdata5 "top read data bit 5 with REVISION bit 5"]
eco_move_pin [$rdata0_load getInst] A $rdata0_next
eco_move_pin [$rdata5_load getInst] A $rdata5_next

# CFG_IN_READY
# The input handshake gate hung on the output port's net, so the chip's load slowed the decoder's own path. It
# moves to the register side of the port buffer, ahead of the port's hold buffers, where the register's inverter
# drives it. The buffers then see no new load, and the port's own arc changes only by that inverter's.
set ready_port [eco_net cfg_in_ready]
lassign [eco_driver $ready_port] port_buffer port_buffer_master
set ready_loads {}
foreach iterm [$ready_port getITerms] {
  if {[$iterm getInst] ne $port_buffer} {
    lappend ready_loads $iterm
  }
}
if {![string match BUF* $port_buffer_master] || [llength $ready_loads] != 1} {
  eco_fail "cfg_in_ready is not one port buffer with one load inside the block"
}
set ready_load [lindex $ready_loads 0]
set ready_register_side [lindex [hold_chain_head [$port_buffer findITerm A]] 1]
lassign [eco_driver $ready_register_side] ready_inverter ready_inverter_master
if {![string match INV* $ready_inverter_master] \
    || [eco_pin_net $ready_inverter A] ne [eco_pin_net [eco_register u_cfg_decoder.cfg_in_ready] QN]} {
  eco_fail "[$ready_register_side getName] is not the inverted QN of u_cfg_decoder.cfg_in_ready"
}
eco_move_pin [$ready_load getInst] [[$ready_load getMTerm] getName] $ready_register_side

eco_write_results $before
save_stage eco_placed
