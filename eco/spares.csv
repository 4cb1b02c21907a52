cluster,mix,x_um,y_um,clock,serves
regs_axi,control,1131,133,clk_cfg,AXI channel registers and read data of u_regs
regs_file,control,1179,784,clk_cfg,register file of u_regs and the clk_core copies in u_input
pilot_west,control,846,774,clk_core,u_pilot discriminator stages and close mark
pilot_east,control,1733,711,clk_core,u_pilot early and late sums
loop,datapath,1472,797,clk_sym,u_loop
nco,datapath,1333,924,clk_core,u_nco
packer_west,datapath,1319,162,clk_core,u_packer lanes and bank 0
packer_east,datapath,2249,136,clk_core clk_sym,u_packer bank 1 and symbol output
hist0,datapath,785,1059,clk_core,histogram engine of hypothesis 0
hist1,datapath,1063,996,clk_core,histogram engine of hypothesis 1
hist2,datapath,1493,1047,clk_core,histogram engine of hypothesis 2
map0,datapath,489,818,clk_core,slot mapper of hypothesis 0
map1,datapath,569,970,clk_core,slot mapper of hypothesis 1
map2,datapath,607,676,clk_core,slot mapper of hypothesis 2
input,datapath,1009,778,clk_core,u_input
