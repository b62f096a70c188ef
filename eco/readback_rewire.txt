# ----------------------------------------------------------------------
# readback_rewire.txt : read path of PLL_CONFIG moved to the copy
# ----------------------------------------------------------------------

# old register                    new register                   loads in the cone of
u_ctrl_regs.request_fb_div[0]     u_ctrl_regs.setting_copy[0]    u_ctrl_regs.rdata_q*
u_ctrl_regs.request_fb_div[1]     u_ctrl_regs.setting_copy[1]    u_ctrl_regs.rdata_q*
u_ctrl_regs.request_fb_div[2]     u_ctrl_regs.setting_copy[2]    u_ctrl_regs.rdata_q*
u_ctrl_regs.request_fb_div[3]     u_ctrl_regs.setting_copy[3]    u_ctrl_regs.rdata_q*
u_ctrl_regs.request_fb_div[4]     u_ctrl_regs.setting_copy[4]    u_ctrl_regs.rdata_q*
u_ctrl_regs.request_fb_div[5]     u_ctrl_regs.setting_copy[5]    u_ctrl_regs.rdata_q*
u_ctrl_regs.request_bw_sel[0]     u_ctrl_regs.setting_copy[6]    u_ctrl_regs.rdata_q*
u_ctrl_regs.request_bw_sel[1]     u_ctrl_regs.setting_copy[7]    u_ctrl_regs.rdata_q*
u_ctrl_regs.request_enable        u_ctrl_regs.setting_copy[8]    u_ctrl_regs.rdata_q*
