# =============================================================================
# spare_groups.tcl   Spare cell groups of the tape-out database
# =============================================================================

# Cell of a group, its master and the tie that holds its inputs. Every
# output then rests at 0. The hold delay cell is the SRAM-flavour BUFx2,
# because the kit's delay cells are below x1 drive and off the list.
set spare_masters {
    flop   {SDFHx1_ASAP7_75t_R   low}
    inv    {INVx1_ASAP7_75t_R    high}
    nand2  {NAND2x1_ASAP7_75t_R  high}
    nor2   {NOR2x1_ASAP7_75t_R   high}
    and2   {AND2x2_ASAP7_75t_R   low}
    or2    {OR2x2_ASAP7_75t_R    low}
    ao21   {AO21x1_ASAP7_75t_R   low}
    ao22   {AO22x1_ASAP7_75t_R   low}
    aoi21  {AOI21x1_ASAP7_75t_R  high}
    oai21  {OAI21x1_ASAP7_75t_R  high}
    xor2   {XOR2x1_ASAP7_75t_R   low}
    buf    {BUFx2_ASAP7_75t_R    low}
    hold   {BUFx2_ASAP7_75t_SRAM low}
    tiehi  {TIEHIx1_ASAP7_75t_R  -}
    tielo  {TIELOx1_ASAP7_75t_R  -}
}

# Cells of a grid group and of a dense group, by count. Dense groups carry
# more flops, mux pairs (nand2 with oai21, nor2 with ao21) for flops without
# an enable, and hold cells.
set grid_group {
    flop 3  inv 2  nand2 1  nor2 1  and2 1  or2 1  ao21 1  ao22 1
    aoi21 1  oai21 1  xor2 1  buf 1  hold 1  tiehi 1  tielo 1
}
set dense_group {
    flop 6  inv 3  nand2 4  nor2 2  and2 4  or2 2  ao21 2  ao22 2
    aoi21 1  oai21 4  xor2 1  buf 1  hold 3  tiehi 1  tielo 1
}

# The AHB slave's decode takes wide AND and OR terms of the address, which
# break into many two-input spares
set decode_group {
    flop 8  inv 6  nand2 4  nor2 2  and2 12  or2 12  ao21 2  ao22 2
    aoi21 1  oai21 4  xor2 1  buf 1  hold 2  tiehi 1  tielo 1
}

# Dense groups: name, registers at whose centre the group stands, clock
# and content. The crossing group gives hclk flops beside the clk registers
# that STATUS reads, where a new synchronizer's first stage stands beside
# its source.
set dense_anchors {
    queue    {^u_result_queue\.}                                            clk  dense_group
    context  {^u_seq\.(u_context\.(desc_tag|tag|desc_ctu_end)|u_horizontal\.job)\M} clk  dense_group
    jobs     {^u_cost\.job_store\[\d\]\[([7-9]|1[0-4])\]}                   clk  dense_group
    minimum  {^u_cost\.u_minimum\.(task|result)_tag}                         clk  dense_group
    ahb      {^u_ctrl\.u_ahb\.}                                              hclk decode_group
    status   {^u_ctrl\.(u_status_sync|u_ack_sync)\.}                        hclk dense_group
    crossing {^u_ctrl\.status_clk\[}                                        hclk dense_group
}

# Grid tiles (um) and the least row area (um2) that earns a tile a group
set grid_pitch    20.0
set grid_min_rows 100.0

# Registers whose leaf takes the flops of this many nearest grid groups. The
# descriptor input path counts from the mean clock arrival, which the spare
# flops raise, so its capture leaf is loaded to follow it.
set rebalance_registers {
    {u_desc_queue.u_skid.skid_data\[8\]$_DFFE_PP_}  1
}
