.. Written by scripts/path_excerpts.py from sign-off run build/signoff/katsura_bf_h4

Worst paths from the run's setup and hold reports (the five worst over all path groups), and the worst path
through each port group, timed by ``scripts/port_paths.tcl`` on the run's SPEF and effective SDC.
The clock column gives the launch and capture clock latency. Times in ns.

.. list-table:: func, setup at ss_100C_1v60, five worst over all groups (``timing/func/ss_100C_1v60/setup.rpt``)
   :header-rows: 1

   * - rank
     - source
     - group
     - slack
     - startpoint
     - endpoint
     - cells
     - data
     - clock
     - bounds
     - largest stages
   * - 1
     - sign-off
     - clk_core
     - +0.272
     - ``u_input.capture_first_q$_DFF_PN0_``
     - ``u_input.u_multiply_i.b[4]$_DFF_P_``
     - 24
     - 11.494
     - 3.186 / 2.914
     - setup 0.305
     - ``_103465_ a21oi_1`` 1.118; ``place4101 buf_4`` 0.988; ``place4100 buf_6`` 0.878
   * - 2
     - sign-off
     - clk_core
     - +0.406
     - ``det_ready``
     - ``det_record[28]$_DFFE_PP_``
     - 6
     - 2.709
     - 3.333 / 2.897
     - in 8.100, setup 0.473
     - ``place4228 buf_6`` 0.788; ``place4229 buf_6`` 0.699; ``_111349_ a31oi_1`` 0.349
   * - 3
     - sign-off
     - clk_core
     - +0.426
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.656
     - 3.333 / 3.044
     - in 8.100, setup 0.653
     - ``_058752_ maj3_1`` 0.836; ``input5806 buf_4`` 0.331; ``_058753_ xor2_1`` 0.321
   * - 4
     - sign-off
     - clk_core
     - +0.435
     - ``det_ready``
     - ``det_record[13]$_DFFE_PP_``
     - 6
     - 2.687
     - 3.333 / 2.896
     - in 8.100, setup 0.465
     - ``place4228 buf_6`` 0.788; ``place4229 buf_6`` 0.699; ``input5806 buf_4`` 0.336
   * - 5
     - sign-off
     - clk_core
     - +0.464
     - ``det_ready``
     - ``det_record[38]$_DFFE_PP_``
     - 6
     - 2.665
     - 3.333 / 2.899
     - in 8.100, setup 0.462
     - ``place4228 buf_6`` 0.788; ``place4229 buf_6`` 0.699; ``input5806 buf_4`` 0.336

.. list-table:: func, hold at ff_n40C_1v95, five worst over all groups (``timing/func/ff_n40C_1v95/hold.rpt``)
   :header-rows: 1

   * - rank
     - source
     - group
     - slack
     - startpoint
     - endpoint
     - cells
     - data
     - clock
     - bounds
     - largest stages
   * - 1
     - sign-off
     - clk_core
     - +0.048
     - ``u_input.weight_q[28][3]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[2]$_DFF_P_``
     - 1
     - 0.240
     - 1.043 / 1.268
     - hold -0.069
     - ``u_input.weight_q[28][3]$_DFFE_PP_ sdfxtp_1`` 0.240; ``net to u_regs.apod_capture_q[2]$_DFF_P_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.053
     - ``u_input.u_multiply_i.b[11]$_DFF_P_``
     - ``issue_j[2]$_DFF_P_``
     - 1
     - 0.230
     - 1.067 / 1.271
     - hold -0.062
     - ``u_input.u_multiply_i.b[11]$_DFF_P_ sdfxtp_4`` 0.228; ``net to issue_j[2]$_DFF_P_/SCD`` 0.002
   * - 3
     - sign-off
     - clk_core
     - +0.055
     - ``u_input.u_multiply_i.b[13]$_DFF_P_``
     - ``u_delay.g_lane[0].u_focus_product.sum_row_q[30]$_DFF_P_``
     - 1
     - 0.199
     - 1.047 / 1.217
     - hold -0.062
     - ``u_input.u_multiply_i.b[13]$_DFF_P_ sdfxtp_2`` 0.199; ``net to u_delay.g_lane[0].u_focus_product.sum_row_q[30]$_DFF_P_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.061
     - ``u_input.weight_q[46][0]$_DFFE_PP_``
     - ``apod_index[5]$_DFF_P_``
     - 1
     - 0.236
     - 1.040 / 1.246
     - hold -0.066
     - ``u_input.weight_q[46][0]$_DFFE_PP_ sdfxtp_1`` 0.235; ``net to apod_index[5]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.063
     - ``u_input.weight_q[25][2]$_DFFE_PP_``
     - ``apod_index[3]$_DFF_P_``
     - 1
     - 0.240
     - 1.036 / 1.246
     - hold -0.068
     - ``u_input.weight_q[25][2]$_DFFE_PP_ sdfxtp_1`` 0.240; ``net to apod_index[3]$_DFF_P_/SCD`` 0.000

.. list-table:: scan_shift, setup at ss_100C_1v60, five worst over all groups (``timing/scan_shift/ss_100C_1v60/setup.rpt``)
   :header-rows: 1

   * - rank
     - source
     - group
     - slack
     - startpoint
     - endpoint
     - cells
     - data
     - clock
     - bounds
     - largest stages
   * - 1
     - sign-off
     - clk_scan
     - +16.646
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[0]$_SDFF_PN0_``
     - 8
     - 2.414
     - 3.807 / 3.390
     - setup 0.436
     - ``wire6280 buf_6`` 0.447; ``u_dline2.u_macro sram_32x256`` 0.386; ``_060073_ inv_1`` 0.380
   * - 2
     - sign-off
     - clk_scan
     - +16.772
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[15]$_SDFF_PN0_``
     - 7
     - 2.282
     - 3.807 / 3.390
     - setup 0.442
     - ``wire6269 buf_6`` 0.501; ``_111896_ inv_1`` 0.444; ``u_dline2.u_macro sram_32x256`` 0.388
   * - 3
     - sign-off
     - clk_scan
     - +16.803
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[0]$_SDFF_PN0_``
     - 6
     - 2.220
     - 3.769 / 3.385
     - setup 0.458
     - ``_060121_ inv_1`` 0.761; ``u_dline0.u_macro sram_32x256`` 0.390; ``wire7150 buf_6`` 0.305
   * - 4
     - sign-off
     - clk_scan
     - +17.018
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[15]$_SDFF_PN0_``
     - 6
     - 2.040
     - 3.807 / 3.388
     - setup 0.436
     - ``wire6268 buf_6`` 0.432; ``_111901_ inv_1`` 0.426; ``u_dline2.u_macro sram_32x256`` 0.369
   * - 5
     - sign-off
     - clk_scan
     - +17.085
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[0]$_SDFF_PN0_``
     - 6
     - 1.999
     - 3.807 / 3.426
     - setup 0.448
     - ``_060041_ nand2_1`` 0.561; ``u_dline2.u_macro sram_32x256`` 0.387; ``wire7116 buf_4`` 0.283

.. list-table:: scan_shift, hold at ff_n40C_1v95, five worst over all groups (``timing/scan_shift/ff_n40C_1v95/hold.rpt``)
   :header-rows: 1

   * - rank
     - source
     - group
     - slack
     - startpoint
     - endpoint
     - cells
     - data
     - clock
     - bounds
     - largest stages
   * - 1
     - sign-off
     - clk_scan
     - +0.040
     - ``req_wdata[16]$_DFFE_PP_``
     - ``table_wdata[16]$_DFFE_PP_``
     - 3
     - 0.295
     - 1.150 / 1.405
     - hold -0.038
     - ``req_wdata[16]$_DFFE_PP_ sdfxtp_1`` 0.220; ``_059010_ nand2_1`` 0.040; ``_059012_ nand2_1`` 0.035
   * - 2
     - sign-off
     - clk_scan
     - +0.046
     - ``req_addr[10]$_DFFE_PP_``
     - ``u_regs.cmd_addr_q[10]$_DFFE_PP_``
     - 3
     - 0.286
     - 1.149 / 1.389
     - hold -0.038
     - ``req_addr[10]$_DFFE_PP_ sdfxtp_1`` 0.216; ``_058928_ nand2_1`` 0.035; ``_058931_ nand2_1`` 0.035
   * - 3
     - sign-off
     - clk_scan
     - +0.048
     - ``u_input.weight_q[28][3]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[2]$_DFF_P_``
     - 1
     - 0.240
     - 1.157 / 1.394
     - hold -0.069
     - ``u_input.weight_q[28][3]$_DFFE_PP_ sdfxtp_1`` 0.240; ``net to u_regs.apod_capture_q[2]$_DFF_P_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_scan
     - +0.053
     - ``u_input.u_multiply_i.b[11]$_DFF_P_``
     - ``issue_j[2]$_DFF_P_``
     - 1
     - 0.230
     - 1.181 / 1.397
     - hold -0.062
     - ``u_input.u_multiply_i.b[11]$_DFF_P_ sdfxtp_4`` 0.228; ``net to issue_j[2]$_DFF_P_/SCD`` 0.002
   * - 5
     - sign-off
     - clk_scan
     - +0.055
     - ``u_input.u_multiply_i.b[13]$_DFF_P_``
     - ``u_delay.g_lane[0].u_focus_product.sum_row_q[30]$_DFF_P_``
     - 1
     - 0.199
     - 1.161 / 1.343
     - hold -0.062
     - ``u_input.u_multiply_i.b[13]$_DFF_P_ sdfxtp_2`` 0.199; ``net to u_delay.g_lane[0].u_focus_product.sum_row_q[30]$_DFF_P_/SCD`` 0.000

.. list-table:: func, port paths: setup at ss_100C_1v60, hold at ff_n40C_1v95 (``scripts/port_paths.tcl``)
   :header-rows: 1

   * - ports
     - source
     - group
     - slack
     - startpoint
     - endpoint
     - cells
     - data
     - clock
     - bounds
     - largest stages
   * - ``det_valid, det_record[*]``, setup
     - port STA
     - clk_core
     - +2.296
     - ``det_record[18]$_DFFE_PP_``
     - ``det_record[18]``
     - 2
     - 1.687
     - 3.376 / 3.334
     - out 8.100
     - ``det_record[18]$_DFFE_PP_ sdfxtp_1`` 1.143; ``output5885 buf_4`` 0.543; ``net to det_record[18]`` 0.001
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.406
     - ``det_ready``
     - ``det_record[28]$_DFFE_PP_``
     - 6
     - 2.709
     - 3.333 / 2.897
     - in 8.100, setup 0.473
     - ``place4228 buf_6`` 0.788; ``place4229 buf_6`` 0.699; ``_111349_ a31oi_1`` 0.349
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +3.318
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 7
     - 2.516
     - 3.333 / 2.915
     - in 5.600, setup 0.272
     - ``place5574 buf_4`` 0.574; ``wire7532 buf_6`` 0.493; ``wire7534 buf_6`` 0.385
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.236
     - ``det_record[27]$_DFFE_PP_``
     - ``det_record[27]``
     - 2
     - 0.314
     - 1.090 / 1.119
     - out 0.000
     - ``det_record[27]$_DFFE_PP_ sdfxtp_1`` 0.206; ``output5894 buf_4`` 0.107; ``net to det_record[27]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.188
     - ``det_ready``
     - ``ready_q$_DFF_PN0_``
     - 3
     - 0.304
     - 1.119 / 1.240
     - in 0.000, hold -0.054
     - ``input5806 buf_4`` 0.112; ``wire830 buf_16`` 0.092; ``wire7533 buf_6`` 0.084
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.291
     - ``in_data[13]``
     - ``u_input.capture_data_q[13]$_DFF_P_``
     - 2
     - 0.424
     - 1.119 / 1.239
     - in 0.000, hold -0.037
     - ``hold8239 dlygate4sd3_1`` 0.350; ``input5811 buf_4`` 0.062; ``in_data[13] port`` 0.013

.. list-table:: scan_shift, port paths: setup at ss_100C_1v60, hold at ff_n40C_1v95 (``scripts/port_paths.tcl``)
   :header-rows: 1

   * - ports
     - source
     - group
     - slack
     - startpoint
     - endpoint
     - cells
     - data
     - clock
     - bounds
     - largest stages
   * - ``det_valid, det_record[*]``, setup
     - port STA
     - clk_scan
     - +21.895
     - ``det_record[18]$_DFFE_PP_``
     - ``det_record[18]``
     - 2
     - 1.687
     - 3.732 / 3.688
     - out 16.000
     - ``det_record[18]$_DFFE_PP_ sdfxtp_1`` 1.143; ``output5885 buf_4`` 0.543; ``net to det_record[18]`` 0.001
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.974
     - ``det_ready``
     - ``det_record[28]$_DFFE_PP_``
     - 6
     - 2.709
     - 3.688 / 3.219
     - in 16.000, setup 0.473
     - ``place4228 buf_6`` 0.788; ``place4229 buf_6`` 0.699; ``_111349_ a31oi_1`` 0.349
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +20.386
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 7
     - 2.516
     - 3.688 / 3.237
     - in 16.000, setup 0.272
     - ``place5574 buf_4`` 0.574; ``wire7532 buf_6`` 0.493; ``wire7534 buf_6`` 0.385
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.237
     - ``det_record[27]$_DFFE_PP_``
     - ``det_record[27]``
     - 2
     - 0.314
     - 1.204 / 1.231
     - out 0.000
     - ``det_record[27]$_DFFE_PP_ sdfxtp_1`` 0.206; ``output5894 buf_4`` 0.107; ``net to det_record[27]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.174
     - ``det_ready``
     - ``ready_q$_DFF_PN0_``
     - 3
     - 0.304
     - 1.231 / 1.365
     - in 0.000, hold -0.054
     - ``input5806 buf_4`` 0.112; ``wire830 buf_16`` 0.092; ``wire7533 buf_6`` 0.084
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.278
     - ``in_data[13]``
     - ``u_input.capture_data_q[13]$_DFF_P_``
     - 2
     - 0.424
     - 1.231 / 1.365
     - in 0.000, hold -0.037
     - ``hold8239 dlygate4sd3_1`` 0.350; ``input5811 buf_4`` 0.062; ``in_data[13] port`` 0.013
