source flow/lib/common.tcl
source flow/lib/eco.tcl
source flow/lib/spare_eco.tcl

# BASE DATABASE
read_db $::env(ECO_START_DB)
set before [eco_snapshot]

# REQUEST REGISTER
# Every register has only a QN output, so the address bits come inverted.
set address_n {}
foreach bit {0 1 2 3 4} {
  lappend address_n [eco_pin_net [eco_register u_regs.req_addr\[$bit\]] QN]
}
lassign $address_n address0_n address1_n address2_n address3_n address4_n
set valid_n [eco_pin_net [eco_register u_regs.req_valid] QN]
set write_n [eco_pin_net [eco_register u_regs.req_write] QN]

# The read strobe is the next state of reg_rvalid.
set read [eco_gate_of NOR2* [list [eco_gate_of INV* [list $write_n]] $valid_n]]
if {$read ne [eco_pin_net [eco_register u_regs.reg_rvalid] D]} {
  eco_fail "[$read getName] is not the next state of u_regs.reg_rvalid"
}
set address_high [eco_gate_of NAND2* [list $address3_n $address4_n]]
set address_low_zero [eco_gate_of AND2* [list $address1_n $address0_n]]

# STATUS SOURCES
# eq_valid leaves the tile as the inverted QN of the stage 8 valid register. The fix takes it behind that inverter,
# which drives the new wire more strongly than the register's QN would.
set valid_s8_n [eco_pin_net [eco_register u_ctrl.valid_s8] QN]
set port_driver [lindex [eco_driver [eco_net eq_valid]] 0]
set eq_valid [eco_pin_net $port_driver A]
lassign [eco_driver $eq_valid] port_inverter port_inverter_master
if {![string match INV* $port_inverter_master] || [eco_pin_net $port_inverter A] ne $valid_s8_n} {
  eco_fail "eq_valid is not the inverted QN of u_ctrl.valid_s8"
}
set grp_en_n [eco_pin_net [eco_register u_ctrl.grp_en_q] QN]

set rdata0 [eco_register u_regs.reg_rdata\[0\]]
set rdata1 [eco_register u_regs.reg_rdata\[1\]]
set rdata0_before [eco_pin_net $rdata0 D]
set rdata1_before [eco_pin_net $rdata1 D]

# STATUS READ
# The register group beside the register block. Address 4 read nothing before, so its read data bits were 0 there
# and the status bits are ORed into their next state.
set group spare_g0
set upper_n [eco_spare $group OR2x2 [list A $address_high B $address2_n] eco_status_upper_n \
  "address bits 4:2 differ from 001"]
set lower_n [eco_spare $group NAND2x1 [list A $address_low_zero B $read] eco_status_lower_n \
  "no read, or address bits 1:0 differ from 00"]
set select [eco_spare $group NOR2x1 [list A $upper_n B $lower_n] eco_status_select "read of address 4"]
set grp_en [eco_spare $group INVx1 [list A $grp_en_n] eco_status_grp_en "registered group enable"]
set grp_en_read [eco_spare $group AND2x2 [list A $select B $grp_en] eco_status_grp_en_read "group enable on a STATUS read"]
set rdata0_next [eco_spare $group AO22x1 [list A1 $rdata0_before A2 $rdata0_before B1 $select B2 $eq_valid] \
  eco_status_rdata0 "read data bit 0 with STATUS bit 0"]
set rdata1_next [eco_spare $group OA22x2 [list A1 $rdata1_before A2 $grp_en_read B1 $rdata1_before B2 $grp_en_read] \
  eco_status_rdata1 "read data bit 1 with STATUS bit 1"]
eco_move_pin $rdata0 D $rdata0_next
eco_move_pin $rdata1 D $rdata1_next

eco_write_results $before
save_stage eco_placed
