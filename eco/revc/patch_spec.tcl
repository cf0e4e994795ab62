# Revision C as gates on the nets of revision B's tape-out netlist. The nets named here were found in
# run 36's netlist, whose names the spare stage keeps:
#   net3700     inv_valid, the invalidation unit's WALK decode; keeps its own loads (_051505_,
#               _064287_) and drives the arbiter's (_050427_, _050428_) through inv_wins
#   net2076     fill_valid (rebuffer2092, an inverter of u_tracker.fill_valid's QN)
#   net4690     any_port, OR over the four ports' send_valid, buffered (_016124_ at its source)
#   _016129_    banks_free, no bank write at L3
#   _014804_    ~stall
#   _016139_    inv_grant (AND5 of inv_valid, banks_free, no fill in L2, ~stall, no sequence)
#   net5941     rst of the clk domain (a BUFx8 of its buffer tree)
#   _016126_    ~inv_valid (OR3 of the invalidation unit's state flops)
#   _017685_    request_addr == 0x000
#   _013624_    ~request_write, u_apb_slave.request_write QN
#   revb__031637_  ~access_valid, the read data registers' load enable, inverted
#   revb__031639_  response_rdata[0]'s next state in revision B

# gate NAME KIND {PIN NET ...} OUTPUT_PIN OUTPUT_NET ANCHOR; "high" and "low" stay on the cluster's tie
# cells. A gate takes the free spare of its kind nearest to its anchor, a cell or @X,Y in um.
#
# inv_wins = inv_valid and not (turn and (fill waiting or port holding)), written as
# (inv_valid and not turn) or (inv_valid and no fill and no port), so that any_port, the latest input,
# passes two gates. any_port comes from the ports' column 120 um west of the grant logic. It is built
# anew from the four ports' send_valid (_015603_, _015606_, and the complements _015600_, _015597_),
# which the round robin's own OR (_050413_) reaches only after eight levels, and it drives the
# existing BUFx6f (rebuffer4706) in that OR's place; spare buffers half way and beside the grant logic
# repeat it, and the grant logic's own load on it (_050422_) moves behind them.
# The fill and port grants (_050426_ and _050422_, behind _050421_) see inv_valid and not turn alone:
# a fill's grant needs the fill, and then inv_wins is just that, and a port's grant needs a port holding
# a request and no fill, and then it is that too. That keeps any_port off both grants' cones.
# The bank address select takes inv_wins through rebuffer6605, 80 um west of the grant logic, at the end
# of a long wire from _050427_: its complement is made again beside it (c12), where any_port passes on
# its way east, as not (inv_valid and not turn) and not (inv_valid and no fill and no port), from the
# two early terms that spare buffers drive west; _050427_, whose loads all move, is left driving
# nothing.
# The reset comes from net5941, a BUFx8 of the reset tree 12 um from the flop; net6679, the arbiter's
# own, is driven by an INVx2 that can't take the wire.
set revc_gates {
  {ports_01_idle nor2 {A _015603_ B _015606_}                           Y revc_ports_01_idle _050413_}
  {ports_23_idle ao21 {A1 _015600_ A2 _015597_ B low}                    Y revc_ports_23_idle _050413_}
  {any_port_src nand2 {A revc_ports_01_idle B revc_ports_23_idle}       Y revc_any_port_src _050413_}
  {any_port_mid buf   {A net4690}                                        Y revc_any_port_mid @110,88}
  {any_port     buf   {A revc_any_port_mid}                              Y revc_any_port     _050427_}
  {no_port      inv   {A revc_any_port}                                  Y revc_no_port      _050427_}
  {turn         inv   {A revc_walk_turn_n}                               Y revc_walk_turn    _050427_}
  {wins_fill    nor2  {A _016126_ B net2076}                             Y revc_wins_fill    _050427_}
  {wins_idle    ao22  {A1 net3700 A2 revc_walk_turn_n B1 low B2 low}     Y revc_wins_idle    _050427_}
  {inv_wins     ao21  {A1 revc_wins_fill A2 revc_no_port B revc_wins_idle} Y revc_inv_wins    _050427_}
  {wins_idle_n  nand2 {A net3700 B revc_walk_turn_n}                     Y revc_wins_idle_n  _050421_}
  {wins_fill_far buf  {A revc_wins_fill}                                  Y revc_wins_fill_far @166,63}
  {wins_idle_n_far buf {A revc_wins_idle_n}                               Y revc_wins_idle_n_far @166,110}
  {no_port_w    inv   {A net4690}                                        Y revc_no_port_w    @95,88}
  {fill_wins_n_w nand2 {A revc_wins_fill_far B revc_no_port_w}            Y revc_fill_wins_n_w @95,88}
  {inv_loses_w  ao21  {A1 revc_wins_idle_n_far A2 revc_fill_wins_n_w B low} Y revc_inv_loses_w @95,88}
  {read_slot_n  nand2 {A _016129_ B _014804_}                            Y revc_read_slot_n  _050418_}
  {turn_next_n  inv   {A revc_turn_next}                                 Y revc_turn_next_n  _050427_}
  {turn_d       nor2  {A net5941 B revc_turn_next_n}                     Y revc_turn_d       _050427_}
  {turn_next    ao21  {A1 revc_walk_turn A2 revc_read_slot_n B _016139_} Y revc_turn_next    _050427_}
  {id_read_n    nand2 {A _013624_ B _017685_}                            Y revc_id_read_n    revb__066417_}
  {id_load      nor2  {A revc_id_read_n B revb__031637_}                 Y revc_id_load      revb__066417_}
  {id_bit0      ao21  {A1 revc_id_load A2 high B revb__031639_}          Y revc_rdata0_next  revb__066417_}
}

# The walk turn flop holds the turn itself, as every register of the netlist holds its RTL value, so
# its QN is inverted once. It stands on the ungated leaf that clocks u_lookup.l2_valid and
# u_tracker.fill_valid, between them in their clk chain, on the free spare flop nearest to that leaf's
# sinks: the leaf's slew at SS is close to the 60 ps clock-path limit.
set revc_flop {walk_turn sdfh {D revc_turn_d} QN revc_walk_turn_n @151,87}
set revc_flop_after {u_tracker.fill_valid$_DFF_P_}
set revc_flop_before {u_lookup.l2_valid$_DFFE_PP_}

# loads that move to the new nets: INSTANCE PIN NET
set revc_moves {
  {rebuffer4706 A revc_any_port_src}
  {_050422_ A revc_any_port}
  {_050428_ C revc_inv_wins}
  {_050421_ A1 revc_wins_idle_n}
  {rebuffer6605 A revc_inv_loses_w}
  {{u_apb_slave.response_rdata[0]$_DFFE_PP_} D revc_rdata0_next}
}

# Spares whose pins the held wiring of their neighbours shuts in, so the patch passes them over: the
# router finds no access point on spare_c20_ao21_0/Y (DRT-0073); on spare_c20_buf_0/Y it left three
# end-of-line violations on M2 against the cluster's tie net twice; and on spare_c26_oa21_0 it left the
# same three end-of-line violations on M2 between pins A2 and B with three different net assignments,
# as it did on spare_c27_oa21_0, so no OA21 is used.
set revc_blocked_spares {
  spare_c20_ao21_0
  spare_c20_buf_0
  spare_c26_oa21_0
}
