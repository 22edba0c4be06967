Worst paths of run lane-18
==========================

The worst setup paths at the slow corner and the worst hold paths at the fast
corner in the functional mode, taken from the sign-off command's reports of run
lane-18 (timing, func, run at commit 11d5ab6) and sorted by slack in ns. The
reports list the worst paths of each path group, so the ten lines are the
worst of those.

Setup, func, slow_1p08V_125C::

       0.644  u_elastic.read_pointer[2]$_DFFE_PN0P_  ->  u_elastic.head_data[11]$_DFFE_PP_
       0.743  u_elastic.read_pointer[3]$_DFFE_PN0P_  ->  u_elastic.head_data[1]$_DFFE_PP_
       0.751  u_elastic.read_pointer[2]$_DFFE_PN0P_  ->  u_elastic.head_data[10]$_DFFE_PP_
       0.753  u_bank1.u_macro  ->  u_readout.bank1_pins[0]$_DFF_P_
       0.756  u_elastic.read_pointer[0]$_DFFE_PN0P_  ->  u_elastic.head_data[25]$_DFFE_PP_
       1.531  core_rst_n  ->  u_core_reset.reset_stage_reg$_DFF_PN0_
       1.991  u_elastic.g_entry[25].entry_word[6]$_DFF_P_  ->  scan_out[4]
       2.156  scan_in[4]  ->  u_elastic.g_entry[11].entry_word[23]$_DFF_P_
       2.188  scan_in[3]  ->  u_elastic.g_entry[17].entry_word[34]$_DFF_P_
       2.196  u_elastic.input_data[20]$_DFF_P_  ->  scan_out[3]

Hold, func, fast_1p32V_m40C::

       0.073  rx_data[24]  ->  u_elastic.input_data[24]$_DFF_P_
       0.074  rx_data[11]  ->  u_elastic.input_data[11]$_DFF_P_
       0.079  u_readout.read_request$_DFF_PN0_  ->  u_bank0.u_macro
       0.085  rx_data[17]  ->  u_elastic.input_data[17]$_DFF_P_
       0.087  u_readout.read_addr[7]$_DFF_P_  ->  u_bank0.u_macro
       0.087  u_readout.read_addr[3]$_DFF_P_  ->  u_bank0.u_macro
       0.088  rx_data[9]  ->  u_elastic.input_data[9]$_DFF_P_
       0.089  rx_data[15]  ->  u_elastic.input_data[15]$_DFF_P_
       0.093  u_capture.write_addr[0]$_SDFFCE_PN0P_  ->  u_bank0.u_macro
       0.093  u_capture.write_addr[1]$_SDFFCE_PN0P_  ->  u_bank0.u_macro
