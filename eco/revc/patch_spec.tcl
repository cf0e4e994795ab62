# Revision C as gates on the nets of revision B's tape-out netlist. Each gate takes the nearest free
# spare of its kind. The nets named here were
# found in run 36's netlist, whose nets keep the names the spare stage left them:
#   _016126_    ~inv_valid, the invalidation unit's WALK decode (OR3 of the state flops)
#   net3700     inv_valid; keeps the invalidation unit's own loads (_051505_, _064287_)
#   _013544_    ~fill_valid, u_tracker.fill_valid QN
#   _016124_    any_port, OR over the four port registers' valid
#   _016129_    banks_free, no bank write at L3
#   _014804_    ~stall
#   _016139_    inv_grant (AND5 of inv_valid, banks_free, no fill in L2, ~stall, no sequence)
#   net6678     ~rst of the clk domain
#   _017685_    request_addr == 0x000
#   _013624_    ~request_write, u_apb_slave.request_write QN
#   revb__031637_  ~access_valid, the read data registers' load enable, inverted
#   revb__031639_  response_rdata[0]'s next state in revision B

# gate NAME KIND {PIN NET ...} OUTPUT_PIN OUTPUT_NET; "high" and "low" stay on the cluster's tie cells
set revc_gates {
  {turn         inv   {A revc_walk_turn_n}                             Y  revc_walk_turn}
  {fill_valid   inv   {A _013544_}                                    Y  revc_fill_valid}
  {pass         oa21  {A1 revc_fill_valid A2 _016124_ B revc_walk_turn} Y  revc_pass}
  {inv_wins     nor2  {A _016126_ B revc_pass}                        Y  revc_inv_wins}
  {read_slot_n  nand2 {A _016129_ B _014804_}                         Y  revc_read_slot_n}
  {turn_next    ao21  {A1 revc_walk_turn A2 revc_read_slot_n B _016139_} Y revc_turn_next}
  {turn_d       ao21  {A1 net6678 A2 revc_turn_next B low}             Y  revc_turn_d}
  {id_read_n    nand2 {A _013624_ B _017685_}                         Y  revc_id_read_n}
  {id_load      nor2  {A revc_id_read_n B revb__031637_}              Y  revc_id_load}
  {id_bit0      ao21  {A1 revc_id_load A2 high B revb__031639_}      Y  revc_rdata0_next}
}

# The walk turn flop holds the turn itself, as every register of the netlist holds its RTL value, so
# its QN is inverted once. It stands on the ungated leaf that clocks u_lookup.l2_valid and
# u_tracker.fill_valid, between them in their clk chain.
set revc_flop {walk_turn sdfh {D revc_turn_d} QN revc_walk_turn_n}
set revc_flop_after {u_tracker.fill_valid$_DFF_P_}
set revc_flop_before {u_lookup.l2_valid$_DFFE_PP_}

# loads that move to the new nets: INSTANCE PIN NET
set revc_moves {
  {_050427_ A revc_inv_wins}
  {_050428_ C revc_inv_wins}
  {{u_apb_slave.response_rdata[0]$_DFFE_PP_} D revc_rdata0_next}
}
