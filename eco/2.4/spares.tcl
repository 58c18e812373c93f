# Release 2.4 spare gates

# cells that the gates join, each by the net on one of its pins
set eco_cells {
  fetch        _10258_
  ready        _12334_
  run          rebuffer13002
  ctu          rebuffer12706
  end          _12185_
  part         u_motion_predictor.ctu_part[1]$_SDFFE_PP0P_
  take         u_motion_predictor._34398_
  take_low     u_motion_predictor._34399_
  aborted      _13317_
  valid_clear  u_motion_predictor._21995_
  col_clear    u_motion_predictor._23185_
  ctu_clear    u_motion_predictor._23239_
  issue_clear  u_motion_predictor._35748_
  id_select    u_register_file.u_regs_axi._0859_
  axi_reset    _10226_
  read_data    u_register_file.u_regs_axi.r_data[1]$_SDFF_PP0_
}

# Each gate is a spare of one kind, from the group named third or the nearest to the
# cell named there. An input names the net on a pin before the change (cell.PIN), the
# output of another gate (gate.PIN) or the group's high tie (high). Inputs not listed
# stay on their low tie. Groups 36 and 37 are the nearest to the predictor's cells
# whose pins in use no other net's Metal2 covers, group 26 the next, and group 27 the
# nearest to ID's cells.
#   nets tapped: fetch.X state FETCH, ready.Y setup done and collocated words there,
#   run.Y state RUN, ctu.X state CTU, end.X state END, part.Q ctu_part[1], take.X
#   record_take and take_low.Y its inverse, aborted.X the parser's aborted inverted,
#   id_select.X a read of ID, axi_reset.Y the AXI domain's rst_n
#   open:          RUN | END | FETCH & ready | CTU & ~part
#   pending:       aborted | waiting
#   abort_ready:   pending & ~open
#   abort:         ~(abort_ready & ~take), mp_abort inverted, in two copies onto the
#                  predictor's four cells that took the parser's abort
#   wait_next:     pending & (open | take)
#   id_bit:        ID bit 1, old read data | (a read of ID & AXI rst_n)
set eco_gate_list {
  open_run       aoi21  spare_36  {A1 fetch.X A2 ready.Y B1 run.Y}
  ctu_open       mux2   spare_36  {A0 ctu.X S part.Q}
  open_end       nor2   spare_36  {A end.X B ctu_open.X}
  open           oai21  spare_26  {A1 open_run.Y B1 open_end.Y}
  waiting        flop   spare_37  {D wait_next.Y}
  not_waiting    inv0   spare_37  {A waiting.Q}
  pending        nand2  spare_37  {A aborted.X B not_waiting.Y}
  abort_ready    mux2   spare_37  {A0 pending.Y S open.Y}
  abort_near     oai21  spare_36  {A1 abort_ready.X B1 take_low.Y}
  abort_far      oai21  spare_37  {A1 abort_ready.X B1 take_low.Y}
  hold           aoi21  spare_37  {A1 open.Y A2 high B1 take.X}
  not_pending    inv1   spare_37  {A pending.Y}
  wait_next      nor2   spare_37  {A not_pending.Y B hold.Y}
  id_enable      nand2  spare_27  {A id_select.X B axi_reset.Y}
  read_data_low  inv1   spare_27  {A read_data.D}
  id_bit         oai21  spare_27  {A1 read_data_low.Y B1 id_enable.Y}
}

# pins moved onto a gate's output
set eco_loads {
  valid_clear.A  abort_near.Y
  col_clear.A    abort_near.Y
  issue_clear.B  abort_near.Y
  ctu_clear.B    abort_far.Y
  read_data.D    id_bit.Y
}
