Worst paths of run top-20
=========================

The worst setup paths at the slow corner and the worst hold paths at the fast
corner in the functional mode, taken from the sign-off command's reports of run
top-20 (timing, func) and sorted by slack in ns. The reports list the worst
paths of each path group, so the ten lines are the worst of those. Setup is
timed with the lane's Liberty views and the sign-off command's standard-cell
Liberty (revision 0.1.3); the flat check's figures, with the PDK's revision
0.1.4, are in ``top20_closure.rst``.

Setup, func, slow_1p08V_125C::

       0.302  u_report_fifo.g_sram[1].u_sram.u_macro  ->  u_report_fifo.pin_data_q[43]$_DFF_P_
       0.332  u_fitter.u_em.step14_v[8]$_DFF_P_  ->  u_fitter.u_em.m2_a[7]$_DFF_P_
       0.352  u_fitter.u_em.step14_v[8]$_DFF_P_  ->  u_fitter.u_em.m2_a[3]$_DFF_P_
       0.401  u_fitter.report_component[1]$_DFFE_PN0P_  ->  u_fitter.rpt_wr_data[10]$_DFFE_PP_
       0.401  u_report_fifo.g_sram[0].u_sram.u_macro  ->  u_report_fifo.pin_data_q[19]$_DFF_P_
       0.780  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_fitter.bank_count[4]$_DFFE_PN0P_
       0.782  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_fitter.bank_count[5]$_DFFE_PN0P_
       0.785  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_fitter.win_rd_addr[28]$_DFF_PN0_
       0.786  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_fitter.win_rd_addr[27]$_DFF_PN0_
       0.786  u_core_reset_pipe.reset_stage_reg$_DFF_PN0_  ->  u_fitter.bank_count[1]$_DFFE_PN0P_

Hold, func, fast_1p32V_m40C::

       0.065  u_report_fifo.read_addr_q[5]$_DFFE_PP_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.066  u_report_fifo.write_data_q[55]$_DFFE_PP_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.066  u_report_fifo.write_data_q[54]$_DFFE_PP_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.067  u_report_fifo.write_data_q[17]$_DFFE_PP_  ->  u_report_fifo.g_sram[0].u_sram.u_macro
       0.068  u_report_fifo.write_ptr[1]$_DFFE_PN0P_  ->  u_report_fifo.g_sram[1].u_sram.u_macro
       0.068  scan_in[14]  ->  u_lane1
       0.071  scan_in[9]  ->  u_lane0
       0.103  scan_in[24]  ->  u_lane3
       0.147  scan_in[23]  ->  u_lane3
       0.157  u_apb_regs.payload_data[13]$_DFFE_PP_  ->  u_apb_regs.u_ack_sync.sync_stage1_reg$_DFF_PN0_
