Worst paths of run top-17
=========================

The worst setup paths at the slow corner and the worst hold paths at the fast
corner in the functional mode, taken from the sign-off command's reports of run
top-17 (timing, func) and sorted by slack in ns. The reports list the worst
paths of each path group, so the ten lines are the worst of those. Setup is
timed with the lane's Liberty views and the sign-off command's standard-cell
Liberty (revision 0.1.3); the flat check's figures, with the PDK's revision
0.1.4, are in ``top17_closure.rst``.

Setup, func, slow_1p08V_125C::

       0.070  u_fitter.u_em.select_10$_DFF_PN0_  ->  u_fitter.u_em.u_mult_2.sum_row[18]$_DFF_P_
       0.119  u_fitter.u_em.select_6$_DFF_PN0_  ->  u_fitter.u_em.u_mult_1.sum_row[17]$_DFF_P_
       0.189  u_fitter.u_em.select_6$_DFF_PN0_  ->  u_fitter.u_em.u_mult_1.sum_row[15]$_DFF_P_
       0.190  u_fitter.u_em.select_6$_DFF_PN0_  ->  u_fitter.u_em.u_mult_2.sum_row[12]$_DFF_P_
       0.217  u_fitter.u_em.select_6$_DFF_PN0_  ->  u_fitter.u_em.u_mult_2.sum_row[13]$_DFF_P_
       0.535  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_shot_words[33]$_DFFE_PN0P_
       0.536  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_shot_words[16]$_DFFE_PN0P_
       0.536  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_shot_words[48]$_DFFE_PN0P_
       0.536  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_thr_offset[28]$_DFFE_PN0P_
       0.536  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_apb_regs.cfg_thr_offset[60]$_DFFE_PN0P_

Hold, func, fast_1p32V_m40C::

       0.064  u_report_fifo.write_data_q[47]$_DFFE_PP_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.067  u_report_fifo.write_data_q[13]$_DFFE_PP_  ->  u_report_fifo.g_sram[0].u_sram.u_macro
       0.075  scan_in[14]  ->  u_lane1
       0.075  u_report_fifo.write_data_q[32]$_DFFE_PP_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.076  u_report_fifo.write_data_q[43]$_DFFE_PP_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.077  u_report_fifo.write_data_q[16]$_DFFE_PP_  ->  u_report_fifo.g_sram[0].u_sram.u_macro
       0.093  scan_in[18]  ->  u_lane2
       0.112  scan_in[24]  ->  u_lane3
       0.113  scan_in[13]  ->  u_lane1
       0.144  scan_in[23]  ->  u_lane3
