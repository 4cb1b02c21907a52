cluster,mix,x_um,y_um,clock,serves
regs_axi,control,1070,103,clk_cfg,AXI channel registers and read data of u_regs
regs_file,control,1224,759,clk_cfg,register file of u_regs and the clk_core copies in u_input
pilot_west,control,936,749,clk_core,u_pilot discriminator stages and close mark
pilot_east,control,1748,726,clk_core,u_pilot early and late sums
loop,datapath,1442,777,clk_sym,u_loop
nco,datapath,1338,924,clk_core,u_nco
packer_west,datapath,1334,127,clk_core,u_packer lanes and bank 0
packer_east,datapath,2209,136,clk_core clk_sym,u_packer bank 1 and symbol output
hist0,datapath,770,1014,clk_core,histogram engine of hypothesis 0
hist1,datapath,1063,986,clk_core,histogram engine of hypothesis 1
hist2,datapath,1413,1047,clk_core,histogram engine of hypothesis 2
map0,datapath,514,788,clk_core,slot mapper of hypothesis 0
map1,datapath,539,955,clk_core,slot mapper of hypothesis 1
map2,datapath,602,656,clk_core,slot mapper of hypothesis 2
input,datapath,999,743,clk_core,u_input
