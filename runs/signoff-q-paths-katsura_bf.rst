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
     - +0.094
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.819
     - 3.363 / 2.904
     - in 8.100, setup 0.652
     - ``_054615_ maj3_1`` 0.817; ``wire1048 buf_16`` 0.331; ``_054616_ xor2_1`` 0.319
   * - 2
     - sign-off
     - clk_core
     - +0.115
     - ``u_input.capture_first_q$_DFF_PN0_``
     - ``u_input.u_multiply_i.b[0]$_DFF_P_``
     - 22
     - 11.707
     - 3.340 / 3.112
     - setup 0.267
     - ``place4562 buf_4`` 0.983; ``u_input.capture_first_q$_DFF_PN0_ sdfrtp_1`` 0.944; ``place4563 buf_4`` 0.921
   * - 3
     - sign-off
     - clk_core
     - +0.278
     - ``det_ready``
     - ``det_record[5]$_DFFE_PP_``
     - 6
     - 2.817
     - 3.363 / 2.896
     - in 8.100, setup 0.463
     - ``place4405 buf_6`` 0.699; ``place4404 buf_12`` 0.673; ``_054534_ nor2_1`` 0.351
   * - 4
     - sign-off
     - clk_core
     - +0.294
     - ``det_ready``
     - ``det_record[8]$_DFFE_PP_``
     - 6
     - 2.816
     - 3.363 / 2.907
     - in 8.100, setup 0.459
     - ``place4405 buf_6`` 0.699; ``place4404 buf_12`` 0.673; ``_054534_ nor2_1`` 0.351
   * - 5
     - sign-off
     - clk_core
     - +0.302
     - ``det_ready``
     - ``det_record[15]$_DFFE_PP_``
     - 6
     - 2.804
     - 3.363 / 2.905
     - in 8.100, setup 0.461
     - ``place4405 buf_6`` 0.699; ``place4404 buf_12`` 0.673; ``_054534_ nor2_1`` 0.351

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
     - +0.030
     - ``u_lane0.last_q[0]$_DFF_P_``
     - ``u_mf.rep_capture[40]$_DFF_P_``
     - 1
     - 0.203
     - 1.070 / 1.270
     - hold -0.063
     - ``u_lane0.last_q[0]$_DFF_P_ sdfxtp_1`` 0.203; ``net to u_mf.rep_capture[40]$_DFF_P_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.050
     - ``mag_shift[3]$_DFFE_PN0P_``
     - ``u_peak.best_magnitude[0]$_DFFE_PP_``
     - 1
     - 0.229
     - 1.075 / 1.286
     - hold -0.068
     - ``mag_shift[3]$_DFFE_PN0P_ sdfrtp_1`` 0.229; ``net to u_peak.best_magnitude[0]$_DFFE_PP_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.055
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[14]$_DFF_P_``
     - ``u_mf.u_lane0.u_multiply_qq.sum_row_q[15]$_DFF_P_``
     - 1
     - 0.240
     - 1.065 / 1.284
     - hold -0.070
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[14]$_DFF_P_ sdfxtp_1`` 0.239; ``net to u_mf.u_lane0.u_multiply_qq.sum_row_q[15]$_DFF_P_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.055
     - ``u_seq.lag_q[2]$_DFF_PN0_``
     - ``u_mf.rep_capture[44]$_DFF_P_``
     - 1
     - 0.219
     - 1.059 / 1.253
     - hold -0.066
     - ``u_seq.lag_q[2]$_DFF_PN0_ sdfrtp_1`` 0.218; ``net to u_mf.rep_capture[44]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.061
     - ``u_seq.rec_beam_q[1]$_DFFE_PN0P_``
     - ``rep_addr[4]$_DFFE_PP_``
     - 1
     - 0.232
     - 1.060 / 1.261
     - hold -0.067
     - ``u_seq.rec_beam_q[1]$_DFFE_PN0P_ sdfrtp_1`` 0.231; ``net to rep_addr[4]$_DFFE_PP_/SCD`` 0.000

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
     - +16.021
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[11]$_SDFF_PN0_``
     - 10
     - 3.264
     - 3.787 / 3.426
     - setup 0.267
     - ``wire9607 buf_6`` 0.437; ``wire7369 buf_4`` 0.414; ``wire9608 buf_6`` 0.404
   * - 2
     - sign-off
     - clk_scan
     - +16.076
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[1]$_SDFF_PN0_``
     - 11
     - 3.054
     - 3.787 / 3.426
     - setup 0.422
     - ``u_dline0.u_macro sram_32x256`` 0.390; ``wire7348 buf_6`` 0.327; ``wire9517 buf_6`` 0.327
   * - 3
     - sign-off
     - clk_scan
     - +16.149
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[6]$_SDFF_PN0_``
     - 11
     - 3.036
     - 3.787 / 3.474
     - setup 0.416
     - ``u_dline0.u_macro sram_32x256`` 0.391; ``wire9523 buf_6`` 0.368; ``wire9522 buf_6`` 0.332
   * - 4
     - sign-off
     - clk_scan
     - +16.177
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_i_q[7]$_SDFF_PN0_``
     - 10
     - 3.142
     - 3.787 / 3.426
     - setup 0.234
     - ``wire7341 buf_4`` 0.443; ``wire9616 buf_6`` 0.439; ``wire9615 buf_8`` 0.418
   * - 5
     - sign-off
     - clk_scan
     - +16.314
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[7]$_SDFF_PN0_``
     - 10
     - 3.052
     - 3.787 / 3.473
     - setup 0.233
     - ``u_dline0.u_macro sram_32x256`` 0.414; ``wire9401 buf_6`` 0.382; ``wire9402 buf_6`` 0.353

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
     - +0.012
     - ``cfg_wdata[31]``
     - ``req_wdata[31]$_DFFE_PP_``
     - 2
     - 0.221
     - 1.241 / 1.438
     - in 0.000, hold -0.038
     - ``input6027 buf_4`` 0.116; ``_106095_ mux2_1`` 0.089; ``cfg_wdata[31] port`` 0.016
   * - 2
     - sign-off
     - clk_scan
     - +0.027
     - ``cfg_addr[9]``
     - ``req_addr[9]$_DFFE_PP_``
     - 3
     - 0.228
     - 1.241 / 1.432
     - in 0.000, hold -0.041
     - ``_054701_ nor2_1`` 0.077; ``input6001 buf_4`` 0.070; ``_054702_ a21oi_1`` 0.065
   * - 3
     - sign-off
     - clk_scan
     - +0.029
     - ``cfg_addr[10]``
     - ``req_addr[10]$_DFFE_PP_``
     - 3
     - 0.235
     - 1.241 / 1.438
     - in 0.000, hold -0.040
     - ``_054698_ nor2_1`` 0.079; ``input5991 buf_4`` 0.076; ``_054699_ a21oi_1`` 0.064
   * - 4
     - sign-off
     - clk_scan
     - +0.030
     - ``cfg_addr[1]``
     - ``req_addr[1]$_DFFE_PP_``
     - 3
     - 0.229
     - 1.241 / 1.431
     - in 0.000, hold -0.041
     - ``_054727_ nor2_1`` 0.078; ``_054728_ a21oi_1`` 0.072; ``input5993 buf_4`` 0.060
   * - 5
     - sign-off
     - clk_scan
     - +0.030
     - ``u_lane0.last_q[0]$_DFF_P_``
     - ``u_mf.rep_capture[40]$_DFF_P_``
     - 1
     - 0.203
     - 1.182 / 1.394
     - hold -0.063
     - ``u_lane0.last_q[0]$_DFF_P_ sdfxtp_1`` 0.203; ``net to u_mf.rep_capture[40]$_DFF_P_/SCD`` 0.000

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
     - +2.531
     - ``det_record[28]$_DFFE_PP_``
     - ``det_record[28]``
     - 2
     - 1.611
     - 3.246 / 3.363
     - out 8.100
     - ``det_record[28]$_DFFE_PP_ sdfxtp_2`` 1.095; ``output6124 buf_4`` 0.514; ``net to det_record[28]`` 0.001
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.094
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.819
     - 3.363 / 2.904
     - in 8.100, setup 0.652
     - ``_054615_ maj3_1`` 0.817; ``wire1048 buf_16`` 0.331; ``_054616_ xor2_1`` 0.319
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +2.777
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 10
     - 2.790
     - 3.363 / 3.020
     - in 5.600, setup 0.615
     - ``wire8184 buf_6`` 0.370; ``wire7726 buf_8`` 0.309; ``wire1047 buf_16`` 0.307
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.226
     - ``det_record[26]$_DFFE_PP_``
     - ``det_record[26]``
     - 2
     - 0.320
     - 1.084 / 1.128
     - out 0.000
     - ``det_record[26]$_DFFE_PP_ sdfxtp_2`` 0.212; ``output6122 buf_4`` 0.107; ``net to det_record[26]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.333
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.412
     - 1.128 / 1.209
     - in 0.000, hold -0.053
     - ``wire1048 buf_16`` 0.104; ``_054529_ nor2_1`` 0.088; ``place4892 buf_2`` 0.081
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.267
     - ``in_data[28]``
     - ``u_input.capture_data_q[28]$_DFF_P_``
     - 2
     - 0.427
     - 1.128 / 1.275
     - in 0.000, hold -0.037
     - ``hold8427 dlygate4sd3_1`` 0.356; ``input6057 buf_4`` 0.061; ``in_data[28] port`` 0.010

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
     - +22.136
     - ``det_record[28]$_DFFE_PP_``
     - ``det_record[28]``
     - 2
     - 1.611
     - 3.596 / 3.718
     - out 16.000
     - ``det_record[28]$_DFFE_PP_ sdfxtp_2`` 1.095; ``output6124 buf_4`` 0.514; ``net to det_record[28]`` 0.001
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.656
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.819
     - 3.718 / 3.221
     - in 16.000, setup 0.652
     - ``_054615_ maj3_1`` 0.817; ``wire1048 buf_16`` 0.331; ``_054616_ xor2_1`` 0.319
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +19.838
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 10
     - 2.790
     - 3.718 / 3.337
     - in 16.000, setup 0.615
     - ``wire8184 buf_6`` 0.370; ``wire7726 buf_8`` 0.309; ``wire1047 buf_16`` 0.307
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.225
     - ``det_record[26]$_DFFE_PP_``
     - ``det_record[26]``
     - 2
     - 0.320
     - 1.196 / 1.241
     - out 0.000
     - ``det_record[26]$_DFFE_PP_ sdfxtp_2`` 0.212; ``output6122 buf_4`` 0.107; ``net to det_record[26]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.322
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.412
     - 1.241 / 1.333
     - in 0.000, hold -0.053
     - ``wire1048 buf_16`` 0.104; ``_054529_ nor2_1`` 0.088; ``place4892 buf_2`` 0.081
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.256
     - ``in_data[28]``
     - ``u_input.capture_data_q[28]$_DFF_P_``
     - 2
     - 0.427
     - 1.241 / 1.399
     - in 0.000, hold -0.037
     - ``hold8427 dlygate4sd3_1`` 0.356; ``input6057 buf_4`` 0.061; ``in_data[28] port`` 0.010
