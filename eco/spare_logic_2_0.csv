cluster,registers
regs_axi,^u_regs\.(arready_q|awready_q|wready_q|aw_held|w_held|bresp_q|bvalid_q|rresp_q|rvalid_q|rdata_q|read_\w+|write_\w+|reset_hold)
regs_file,^(u_regs\.(?!(arready_q|awready_q|wready_q|aw_held|w_held|bresp_q|bvalid_q|rresp_q|rvalid_q|rdata_q|read_\w+|write_\w+|reset_hold))|u_input\.act_)
pilot_west,^u_pilot\.(?!(sum_|early_|late_|background_))
pilot_east,^u_pilot\.(sum_|early_|late_|background_)
loop,^u_loop\.
nco,^u_nco\.
packer_west,^u_packer\.(?!sym_)
packer_east,^u_packer\.sym_
hist0,^g_hyp\[0\]\.u_hist\.
hist1,^g_hyp\[1\]\.u_hist\.
hist2,^g_hyp\[2\]\.u_hist\.
map0,^g_hyp\[0\]\.u_map\.
map1,^g_hyp\[1\]\.u_map\.
map2,^g_hyp\[2\]\.u_map\.
input,^u_input\.(?!act_)
