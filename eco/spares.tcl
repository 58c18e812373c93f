# Release 2.3 spare gates

# cells that the gates join
set eco_cells {
  go      u_register_file.u_regs_axi.go$_SDFFE_PP0P_
  abort   u_register_file.u_regs_axi.abort_level$_SDFF_PP0_
  status  u_register_file.u_regs_axi.status[4]$_SDFF_PP0_
}

# Each gate is a spare of one kind, placed near the cell named second. An input names
# the net on a pin before the change (cell.PIN) or the output of another gate of the
# list (gate.PIN). Inputs not listed stay on their tie.
#   GO next:       abort ? 0 : old GO next, on the multiplexer's tied A1
#   ABORTED next:  old ABORTED next | (abort & old GO next)
set eco_gates {
  mux2   go      {A0 go.D S abort.D}
  aoi21  status  {A1 abort.D A2 go.D B1 status.D}
  inv0   status  {A aoi21.Y}
}

# pins moved onto a gate's output
set eco_loads {
  go.D      mux2.X
  status.D  inv0.Y
}
