.. Written by scripts/path_excerpts.py from sign-off run build/signoff/katsura_bf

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
     - +0.244
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.646
     - 3.394 / 2.907
     - in 8.100, setup 0.649
     - ``_054542_ maj3_1`` 0.812; ``input5664 buf_4`` 0.372; ``_054543_ xor2_1`` 0.320
   * - 2
     - sign-off
     - clk_core
     - +0.344
     - ``det_ready``
     - ``det_record[36]$_DFFE_PP_``
     - 6
     - 2.657
     - 3.394 / 2.831
     - in 8.100, setup 0.461
     - ``place4207 clkbuf_8`` 0.739; ``place4206 buf_6`` 0.736; ``input5664 buf_4`` 0.405
   * - 3
     - sign-off
     - clk_core
     - +0.347
     - ``det_ready``
     - ``det_record[27]$_DFFE_PP_``
     - 6
     - 2.653
     - 3.394 / 2.829
     - in 8.100, setup 0.460
     - ``place4207 clkbuf_8`` 0.739; ``place4206 buf_6`` 0.736; ``input5664 buf_4`` 0.405
   * - 4
     - sign-off
     - clk_core
     - +0.350
     - ``det_ready``
     - ``det_record[37]$_DFFE_PP_``
     - 6
     - 2.649
     - 3.394 / 2.830
     - in 8.100, setup 0.462
     - ``place4207 clkbuf_8`` 0.739; ``place4206 buf_6`` 0.736; ``input5664 buf_4`` 0.405
   * - 5
     - sign-off
     - clk_core
     - +0.351
     - ``kappa[7]$_DFFE_PN0P_``
     - ``u_delay.g_lane[1].u_phase_product.sum_row_q[26]$_DFF_P_``
     - 21
     - 11.002
     - 3.334 / 3.003
     - setup 0.479
     - ``kappa[7]$_DFFE_PN0P_ sdfrtp_1`` 1.457; ``_055510_ inv_1`` 1.094; ``place3900 buf_4`` 1.042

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
     - +0.034
     - ``issue_m[10]$_DFFE_PP_``
     - ``rep_addr[2]$_DFFE_PP_``
     - 1
     - 0.223
     - 1.112 / 1.328
     - hold -0.064
     - ``issue_m[10]$_DFFE_PP_ sdfxtp_1`` 0.222; ``net to rep_addr[2]$_DFFE_PP_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.038
     - ``det_record[2]$_DFFE_PP_``
     - ``rec[7]$_SDFF_PP1_``
     - 1
     - 0.204
     - 1.095 / 1.287
     - hold -0.062
     - ``det_record[2]$_DFFE_PP_ sdfxtp_1`` 0.204; ``net to rec[7]$_SDFF_PP1_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.049
     - ``u_delay.g_lane[0].u_phase_product.sum_row_q[5]$_DFF_P_``
     - ``u_mf.u_lane2.u_multiply_qq.sum_row_q[13]$_DFF_P_``
     - 1
     - 0.238
     - 1.114 / 1.337
     - hold -0.069
     - ``u_delay.g_lane[0].u_phase_product.sum_row_q[5]$_DFF_P_ sdfxtp_1`` 0.237; ``net to u_mf.u_lane2.u_multiply_qq.sum_row_q[13]$_DFF_P_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.049
     - ``det_record[16]$_DFFE_PP_``
     - ``rec[15]$_SDFF_PP1_``
     - 1
     - 0.210
     - 1.100 / 1.288
     - hold -0.063
     - ``det_record[16]$_DFFE_PP_ sdfxtp_1`` 0.210; ``net to rec[15]$_SDFF_PP1_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.055
     - ``u_delay.g_lane[1].u_phase_product.sum_row_q[8]$_DFF_P_``
     - ``u_mf.u_lane2.u_multiply_iq.carry_row_q[11]$_DFF_P_``
     - 1
     - 0.242
     - 1.114 / 1.336
     - hold -0.070
     - ``u_delay.g_lane[1].u_phase_product.sum_row_q[8]$_DFF_P_ sdfxtp_1`` 0.242; ``net to u_mf.u_lane2.u_multiply_iq.carry_row_q[11]$_DFF_P_/SCD`` 0.001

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
     - +15.915
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[4]$_SDFF_PN0_``
     - 10
     - 3.270
     - 3.788 / 3.341
     - setup 0.280
     - ``wire8980 buf_8`` 0.418; ``wire8981 buf_6`` 0.392; ``u_dline0.u_macro sram_32x256`` 0.391
   * - 2
     - sign-off
     - clk_scan
     - +16.242
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[15]$_SDFF_PN0_``
     - 10
     - 2.587
     - 3.802 / 3.304
     - setup 0.537
     - ``u_dline2.u_macro sram_32x256`` 0.387; ``_104860_ inv_1`` 0.370; ``wire8982 buf_6`` 0.280
   * - 3
     - sign-off
     - clk_scan
     - +16.775
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[0]$_SDFF_PN0_``
     - 7
     - 2.265
     - 3.788 / 3.366
     - setup 0.450
     - ``_056280_ nand2_2`` 0.523; ``u_dline0.u_macro sram_32x256`` 0.390; ``wire6972 buf_2`` 0.306
   * - 4
     - sign-off
     - clk_scan
     - +16.884
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[0]$_SDFF_PN0_``
     - 8
     - 2.143
     - 3.802 / 3.435
     - setup 0.513
     - ``u_dline2.u_macro sram_32x256`` 0.385; ``_061745_ inv_1`` 0.314; ``wire6877 buf_4`` 0.296
   * - 5
     - sign-off
     - clk_scan
     - +16.890
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[15]$_SDFF_PN0_``
     - 5
     - 2.142
     - 3.788 / 3.367
     - setup 0.459
     - ``_105867_ inv_1`` 0.765; ``wire6950 buf_4`` 0.452; ``u_dline0.u_macro sram_32x256`` 0.401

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
     - +0.034
     - ``issue_m[10]$_DFFE_PP_``
     - ``rep_addr[2]$_DFFE_PP_``
     - 1
     - 0.222
     - 1.211 / 1.438
     - hold -0.064
     - ``issue_m[10]$_DFFE_PP_ sdfxtp_1`` 0.222; ``net to rep_addr[2]$_DFFE_PP_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_scan
     - +0.035
     - ``cfg_addr[3]``
     - ``req_addr[3]$_DFFE_PP_``
     - 3
     - 0.223
     - 1.238 / 1.416
     - in 0.000, hold -0.040
     - ``input5622 buf_4`` 0.112; ``_054840_ a21oi_1`` 0.046; ``_054839_ nor2_1`` 0.037
   * - 3
     - sign-off
     - clk_scan
     - +0.038
     - ``det_record[2]$_DFFE_PP_``
     - ``rec[7]$_SDFF_PP1_``
     - 1
     - 0.204
     - 1.194 / 1.397
     - hold -0.062
     - ``det_record[2]$_DFFE_PP_ sdfxtp_1`` 0.204; ``net to rec[7]$_SDFF_PP1_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_scan
     - +0.049
     - ``u_delay.g_lane[0].u_phase_product.sum_row_q[5]$_DFF_P_``
     - ``u_mf.u_lane2.u_multiply_qq.sum_row_q[13]$_DFF_P_``
     - 1
     - 0.238
     - 1.213 / 1.446
     - hold -0.069
     - ``u_delay.g_lane[0].u_phase_product.sum_row_q[5]$_DFF_P_ sdfxtp_1`` 0.237; ``net to u_mf.u_lane2.u_multiply_qq.sum_row_q[13]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_scan
     - +0.049
     - ``det_record[16]$_DFFE_PP_``
     - ``rec[15]$_SDFF_PP1_``
     - 1
     - 0.210
     - 1.199 / 1.397
     - hold -0.063
     - ``det_record[16]$_DFFE_PP_ sdfxtp_1`` 0.210; ``net to rec[15]$_SDFF_PP1_/SCD`` 0.000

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
     - +2.506
     - ``det_record[18]$_DFFE_PP_``
     - ``det_record[18]``
     - 2
     - 1.695
     - 3.218 / 3.394
     - out 8.100
     - ``det_record[18]$_DFFE_PP_ sdfxtp_1`` 1.147; ``output5742 buf_4`` 0.546; ``net to det_record[18]`` 0.001
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.244
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.646
     - 3.394 / 2.907
     - in 8.100, setup 0.649
     - ``_054542_ maj3_1`` 0.812; ``input5664 buf_4`` 0.372; ``_054543_ xor2_1`` 0.320
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +3.428
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 8
     - 2.154
     - 3.394 / 3.086
     - in 5.600, setup 0.635
     - ``wire7395 buf_6`` 0.340; ``wire811 buf_16`` 0.320; ``wire9276 buf_8`` 0.286
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.223
     - ``det_record[24]$_DFFE_PP_``
     - ``det_record[24]``
     - 2
     - 0.342
     - 1.069 / 1.138
     - out 0.000
     - ``det_record[24]$_DFFE_PP_ sdfxtp_1`` 0.224; ``output5748 buf_4`` 0.117; ``net to det_record[24]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.235
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 4
     - 0.303
     - 1.138 / 1.209
     - in 0.000, hold -0.053
     - ``input5664 buf_4`` 0.121; ``_051650_ nor2_4`` 0.097; ``_105526_ nand2_1`` 0.041
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.252
     - ``in_data[22]``
     - ``u_input.capture_data_q[22]$_DFF_P_``
     - 2
     - 0.421
     - 1.138 / 1.294
     - in 0.000, hold -0.037
     - ``hold8054 dlygate4sd3_1`` 0.353; ``input5679 buf_4`` 0.058; ``in_data[22] port`` 0.010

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
     - +22.111
     - ``det_record[18]$_DFFE_PP_``
     - ``det_record[18]``
     - 2
     - 1.695
     - 3.526 / 3.706
     - out 16.000
     - ``det_record[18]$_DFFE_PP_ sdfxtp_1`` 1.147; ``output5742 buf_4`` 0.546; ``net to det_record[18]`` 0.001
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.810
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.646
     - 3.706 / 3.186
     - in 16.000, setup 0.649
     - ``_054542_ maj3_1`` 0.812; ``input5664 buf_4`` 0.372; ``_054543_ xor2_1`` 0.320
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +20.494
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 8
     - 2.154
     - 3.706 / 3.365
     - in 16.000, setup 0.635
     - ``wire7395 buf_6`` 0.340; ``wire811 buf_16`` 0.320; ``wire9276 buf_8`` 0.286
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.222
     - ``det_record[24]$_DFFE_PP_``
     - ``det_record[24]``
     - 2
     - 0.342
     - 1.168 / 1.238
     - out 0.000
     - ``det_record[24]$_DFFE_PP_ sdfxtp_1`` 0.224; ``output5748 buf_4`` 0.117; ``net to det_record[24]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.226
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 4
     - 0.303
     - 1.238 / 1.318
     - in 0.000, hold -0.053
     - ``input5664 buf_4`` 0.121; ``_051650_ nor2_4`` 0.097; ``_105526_ nand2_1`` 0.041
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.242
     - ``in_data[22]``
     - ``u_input.capture_data_q[22]$_DFF_P_``
     - 2
     - 0.421
     - 1.238 / 1.404
     - in 0.000, hold -0.037
     - ``hold8054 dlygate4sd3_1`` 0.353; ``input5679 buf_4`` 0.058; ``in_data[22] port`` 0.010
