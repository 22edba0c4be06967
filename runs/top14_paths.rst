Worst paths of run top-14
=========================

The worst setup paths at the slow corner and the worst hold paths at the fast
corner in the functional mode, taken from the sign-off command's reports of run
top-14 (timing, func) and sorted by slack in ns. The reports list the worst
paths of each path group, so the ten lines are the worst of those. Setup is
timed with the lane's Liberty views; the flat check's figures are in
``own_checks.rst``.

Setup, func, slow_1p08V_125C::

       0.172  rpt_ready  ->  u_report_fifo.wr_ready$_DFF_PN0_
       0.226  rpt_ready  ->  u_report_fifo.level[8]$_DFF_PN0_
       0.243  u_fitter.u_em.select_6$_DFF_PN0_  ->  u_fitter.u_em.u_mult_2.sum_row[18]$_DFF_P_
       0.269  u_fitter.u_em.select_6$_DFF_PN0_  ->  u_fitter.u_em.u_mult_1.sum_row[17]$_DFF_P_
       0.315  u_fitter.u_em.select_19$_DFF_PN0_  ->  u_fitter.u_em.u_mult_2.carry_row[16]$_DFF_P_
       1.088  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_thr_scale[28]$_DFFE_PN0P_
       1.089  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_thr_scale[29]$_DFFE_PN0P_
       1.093  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_fitter.win_rd_req[1]$_DFF_PN0_
       1.096  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_thr_scale[15]$_DFFE_PN0P_
       1.097  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_thr_scale[12]$_DFFE_PN0P_

Hold, func, fast_1p32V_m40C::

       0.065  u_report_fifo.write_data_q[5]$_DFFE_PP_  ->  u_report_fifo.g_sram[0].u_sram.u_macro
       0.070  u_report_fifo.write_data_q[18]$_DFFE_PP_  ->  u_report_fifo.g_sram[0].u_sram.u_macro
       0.070  u_report_fifo.write_data_q[38]$_DFFE_PP_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.071  u_report_fifo.write_data_q[60]$_DFFE_PP_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.073  u_report_fifo.read_addr_q[5]$_DFFE_PP_  ->  u_report_fifo.g_sram[0].u_sram.u_macro
       0.100  scan_in[24]  ->  u_lane3
       0.116  scan_in[13]  ->  u_lane1
       0.132  scan_in[9]  ->  u_lane0
       0.138  scan_in[23]  ->  u_lane3
       0.156  penable  ->  u_apb_regs.active_q$_DFFE_PN0P_
