# Endpoints of release 1.3's new and changed paths, for the own clock
# check's figures (make eco13-signoff-checks). In shift mode only the scan
# inputs (SCD) are live; scan_en holds the D inputs out.
spare_input_sdfrtp_1_0/D
spare_input_sdfrtp_1_1/D
spare_regs_axi_sdfrtp_1_0/D
u_regs.rdata_q\[0\]$_SDFFE_PP0P_/D
u_regs.rdata_q\[6\]$_SDFFE_PP0P_/D
eco_address_page/D
spare_input_sdfrtp_1_0/SCD
spare_input_sdfrtp_1_1/SCD
spare_regs_axi_sdfrtp_1_0/SCD
u_input.act_offset\[78\]$_DFFE_PP0P_/SCD
u_regs.read_memory_pending$_SDFF_PP0_/SCD
