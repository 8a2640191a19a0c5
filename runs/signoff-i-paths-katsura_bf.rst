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
     - +0.056
     - ``apod_index[0]$_DFFE_PP_``
     - ``reply_rdata[11]$_SDFFE_PP0P_``
     - 23
     - 11.568
     - 3.309 / 2.994
     - setup 0.462
     - ``place3809 buf_1`` 0.923; ``apod_index[0]$_DFFE_PP_ sdfxtp_4`` 0.873; ``place4383 buf_4`` 0.708
   * - 2
     - sign-off
     - clk_core
     - +0.145
     - ``apod_index[0]$_DFFE_PP_``
     - ``reply_rdata[2]$_SDFFE_PP0P_``
     - 22
     - 11.506
     - 3.309 / 2.992
     - setup 0.474
     - ``_055904_ or4_2`` 2.042; ``_055935_ a211oi_2`` 0.956; ``apod_index[0]$_DFFE_PP_ sdfxtp_4`` 0.873
   * - 3
     - sign-off
     - clk_core
     - +0.226
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 10
     - 2.741
     - 3.341 / 2.925
     - in 8.100, setup 0.643
     - ``_053862_ maj3_2`` 0.453; ``_053859_ o21ai_0`` 0.355; ``place4131 buf_2`` 0.338
   * - 4
     - sign-off
     - clk_core
     - +0.244
     - ``u_input.capture_first_q$_DFF_PN0_``
     - ``u_input.u_multiply_i.b[9]$_DFF_P_``
     - 21
     - 11.438
     - 3.537 / 3.118
     - setup 0.260
     - ``u_input.capture_first_q$_DFF_PN0_ sdfrtp_1`` 1.033; ``place4300 buf_2`` 1.030; ``place4302 buf_6`` 0.973
   * - 5
     - sign-off
     - clk_core
     - +0.285
     - ``apod_index[0]$_DFFE_PP_``
     - ``reply_rdata[8]$_SDFFE_PP0P_``
     - 20
     - 11.406
     - 3.309 / 2.992
     - setup 0.435
     - ``place3917 buf_1`` 0.930; ``apod_index[0]$_DFFE_PP_ sdfxtp_4`` 0.873; ``_055503_ a41oi_2`` 0.842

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
     - +0.053
     - ``hist0_addr[2]$_DFFE_PP_``
     - ``det_record[25]$_DFFE_PP_``
     - 1
     - 0.190
     - 1.061 / 1.221
     - hold -0.058
     - ``hist0_addr[2]$_DFFE_PP_ sdfxtp_2`` 0.190; ``net to det_record[25]$_DFFE_PP_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.055
     - ``hist0_addr[8]$_DFFE_PP_``
     - ``u_fifo.entry_q[1][13]$_DFFE_PP_``
     - 1
     - 0.192
     - 1.062 / 1.222
     - hold -0.060
     - ``hist0_addr[8]$_DFFE_PP_ sdfxtp_2`` 0.192; ``net to u_fifo.entry_q[1][13]$_DFFE_PP_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.057
     - ``hist0_addr[7]$_DFFE_PP_``
     - ``u_fifo.entry_q[0][13]$_DFFE_PP_``
     - 1
     - 0.194
     - 1.062 / 1.222
     - hold -0.060
     - ``hist0_addr[7]$_DFFE_PP_ sdfxtp_2`` 0.193; ``net to u_fifo.entry_q[0][13]$_DFFE_PP_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.058
     - ``hist0_addr[3]$_DFFE_PP_``
     - ``u_fifo.entry_q[0][17]$_DFFE_PP_``
     - 1
     - 0.192
     - 1.061 / 1.220
     - hold -0.059
     - ``hist0_addr[3]$_DFFE_PP_ sdfxtp_2`` 0.192; ``net to u_fifo.entry_q[0][17]$_DFFE_PP_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.061
     - ``hist0_addr[6]$_DFFE_PP_``
     - ``u_fifo.entry_q[1][16]$_DFFE_PP_``
     - 1
     - 0.198
     - 1.061 / 1.222
     - hold -0.060
     - ``hist0_addr[6]$_DFFE_PP_ sdfxtp_2`` 0.197; ``net to u_fifo.entry_q[1][16]$_DFFE_PP_/SCD`` 0.000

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
     - +16.543
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[15]$_SDFF_PN0_``
     - 6
     - 2.243
     - 3.819 / 3.250
     - setup 0.550
     - ``_104234_ inv_1`` 0.408; ``u_dline2.u_macro sram_32x256`` 0.402; ``wire6483 buf_6`` 0.397
   * - 2
     - sign-off
     - clk_scan
     - +16.795
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[15]$_SDFF_PN0_``
     - 7
     - 2.130
     - 3.819 / 3.267
     - setup 0.428
     - ``u_dline2.u_macro sram_32x256`` 0.394; ``wire7084 buf_2`` 0.380; ``wire6359 buf_6`` 0.360
   * - 3
     - sign-off
     - clk_scan
     - +16.939
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[0]$_SDFF_PN0_``
     - 6
     - 2.006
     - 3.819 / 3.280
     - setup 0.420
     - ``wire6491 buf_6`` 0.438; ``u_dline2.u_macro sram_32x256`` 0.397; ``_062341_ nand2_2`` 0.381
   * - 4
     - sign-off
     - clk_scan
     - +17.091
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_i_q[15]$_SDFF_PN0_``
     - 4
     - 1.861
     - 3.750 / 3.313
     - setup 0.517
     - ``_105495_ nand2_1`` 0.701; ``_105496_ inv_1`` 0.539; ``u_dline0.u_macro sram_32x256`` 0.389
   * - 5
     - sign-off
     - clk_scan
     - +17.123
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[0]$_SDFF_PN0_``
     - 7
     - 1.901
     - 3.819 / 3.334
     - setup 0.433
     - ``u_dline2.u_macro sram_32x256`` 0.388; ``place4367 buf_2`` 0.372; ``wire7133 buf_4`` 0.315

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
     - +0.030
     - ``req_wdata[18]$_DFFE_PP_``
     - ``table_wdata[18]$_DFFE_PP_``
     - 3
     - 0.285
     - 1.097 / 1.382
     - hold -0.071
     - ``req_wdata[18]$_DFFE_PP_ sdfxtp_1`` 0.192; ``_054435_ o21ai_0`` 0.047; ``_054214_ inv_1`` 0.046
   * - 2
     - sign-off
     - clk_scan
     - +0.035
     - ``req_wdata[21]$_DFFE_PP_``
     - ``table_wdata[21]$_DFFE_PP_``
     - 3
     - 0.288
     - 1.097 / 1.382
     - hold -0.071
     - ``req_wdata[21]$_DFFE_PP_ sdfxtp_1`` 0.193; ``_054205_ inv_1`` 0.048; ``_054429_ o21ai_0`` 0.047
   * - 3
     - sign-off
     - clk_scan
     - +0.038
     - ``req_wdata[31]$_DFFE_PP_``
     - ``table_wdata[31]$_DFFE_PP_``
     - 3
     - 0.289
     - 1.099 / 1.349
     - hold -0.038
     - ``req_wdata[31]$_DFFE_PP_ sdfxtp_1`` 0.221; ``_105726_ nand2_1`` 0.035; ``_105728_ nand2_1`` 0.033
   * - 4
     - sign-off
     - clk_scan
     - +0.038
     - ``req_wdata[16]$_DFFE_PP_``
     - ``table_wdata[16]$_DFFE_PP_``
     - 3
     - 0.293
     - 1.096 / 1.382
     - hold -0.070
     - ``req_wdata[16]$_DFFE_PP_ sdfxtp_1`` 0.202; ``_054220_ inv_1`` 0.047; ``_054440_ o21ai_0`` 0.044
   * - 5
     - sign-off
     - clk_scan
     - +0.041
     - ``req_wdata[24]$_DFFE_PP_``
     - ``table_wdata[24]$_DFFE_PP_``
     - 3
     - 0.291
     - 1.098 / 1.379
     - hold -0.071
     - ``req_wdata[24]$_DFFE_PP_ sdfxtp_1`` 0.196; ``_054194_ inv_1`` 0.049; ``_054423_ o21ai_0`` 0.046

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
     - +2.530
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.599
     - 3.237 / 3.341
     - out 8.100
     - ``det_valid$_DFFE_PN0P_ sdfrtp_2`` 0.878; ``place2275 buf_4`` 0.370; ``output6064 buf_4`` 0.350
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.226
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 10
     - 2.741
     - 3.341 / 2.925
     - in 8.100, setup 0.643
     - ``_053862_ maj3_2`` 0.453; ``_053859_ o21ai_0`` 0.355; ``place4131 buf_2`` 0.338
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +2.581
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 11
     - 2.994
     - 3.341 / 3.024
     - in 5.600, setup 0.633
     - ``wire7545 buf_6`` 0.347; ``wire7544 buf_8`` 0.309; ``wire9364 buf_6`` 0.292
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.241
     - ``det_record[30]$_DFFE_PP_``
     - ``det_record[30]``
     - 2
     - 0.307
     - 1.108 / 1.124
     - out 0.000
     - ``det_record[30]$_DFFE_PP_ sdfxtp_2`` 0.204; ``output6047 buf_4`` 0.102; ``net to det_record[30]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.296
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.394
     - 1.124 / 1.226
     - in 0.000, hold -0.054
     - ``wire1072 buf_16`` 0.098; ``_053854_ nor2_2`` 0.081; ``place4821 buf_2`` 0.078
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.244
     - ``in_data[21]``
     - ``u_input.capture_data_q[21]$_DFF_P_``
     - 2
     - 0.420
     - 1.124 / 1.288
     - in 0.000, hold -0.037
     - ``hold8216 dlygate4sd3_1`` 0.350; ``input5970 buf_4`` 0.057; ``in_data[21] port`` 0.013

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
     - +22.125
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.599
     - 3.499 / 3.598
     - out 16.000
     - ``det_valid$_DFFE_PN0P_ sdfrtp_2`` 0.878; ``place2275 buf_4`` 0.370; ``output6064 buf_4`` 0.350
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.805
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 10
     - 2.741
     - 3.598 / 3.163
     - in 16.000, setup 0.643
     - ``_053862_ maj3_2`` 0.453; ``_053859_ o21ai_0`` 0.355; ``place4131 buf_2`` 0.338
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +19.661
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 11
     - 2.994
     - 3.598 / 3.261
     - in 16.000, setup 0.633
     - ``wire7545 buf_6`` 0.347; ``wire7544 buf_8`` 0.309; ``wire9364 buf_6`` 0.292
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.243
     - ``det_record[30]$_DFFE_PP_``
     - ``det_record[30]``
     - 2
     - 0.307
     - 1.193 / 1.207
     - out 0.000
     - ``det_record[30]$_DFFE_PP_ sdfxtp_2`` 0.204; ``output6047 buf_4`` 0.102; ``net to det_record[30]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.285
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.394
     - 1.207 / 1.320
     - in 0.000, hold -0.054
     - ``wire1072 buf_16`` 0.098; ``_053854_ nor2_2`` 0.081; ``place4821 buf_2`` 0.078
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.234
     - ``in_data[21]``
     - ``u_input.capture_data_q[21]$_DFF_P_``
     - 2
     - 0.420
     - 1.207 / 1.381
     - in 0.000, hold -0.037
     - ``hold8216 dlygate4sd3_1`` 0.350; ``input5970 buf_4`` 0.057; ``in_data[21] port`` 0.013
