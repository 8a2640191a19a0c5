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
     - +0.086
     - ``u_input.next_element_q[0]$_DFFE_PN0P_``
     - ``u_input.u_multiply_i.b[1]$_DFF_P_``
     - 21
     - 11.535
     - 3.260 / 2.989
     - setup 0.442
     - ``u_input.next_element_q[0]$_DFFE_PN0P_ sdfrtp_2`` 1.216; ``place3915 clkbuf_4`` 1.017; ``place3916 buf_4`` 0.897
   * - 2
     - sign-off
     - clk_core
     - +0.342
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.599
     - 3.365 / 2.936
     - in 8.100, setup 0.655
     - ``_058552_ maj3_1`` 0.826; ``input5497 buf_4`` 0.336; ``_058553_ xor2_1`` 0.308
   * - 3
     - sign-off
     - clk_core
     - +0.353
     - ``u_input.next_element_q[0]$_DFFE_PN0P_``
     - ``u_input.u_multiply_i.b[9]$_DFF_P_``
     - 19
     - 11.371
     - 3.260 / 2.882
     - setup 0.232
     - ``u_input.next_element_q[0]$_DFFE_PN0P_ sdfrtp_2`` 1.216; ``place3915 clkbuf_4`` 1.017; ``place3916 buf_4`` 0.897
   * - 4
     - sign-off
     - clk_core
     - +0.470
     - ``det_ready``
     - ``det_record[26]$_DFFE_PP_``
     - 6
     - 2.699
     - 3.365 / 2.970
     - in 8.100, setup 0.461
     - ``place4085 buf_6`` 0.759; ``place4086 buf_6`` 0.700; ``_055211_ nor2_1`` 0.344
   * - 5
     - sign-off
     - clk_core
     - +0.473
     - ``det_ready``
     - ``det_record[29]$_DFFE_PP_``
     - 6
     - 2.697
     - 3.365 / 2.970
     - in 8.100, setup 0.460
     - ``place4085 buf_6`` 0.759; ``place4086 buf_6`` 0.700; ``_055211_ nor2_1`` 0.344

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
     - +0.074
     - ``hist0_addr[5]$_DFFE_PP_``
     - ``det_record[5]$_DFFE_PP_``
     - 1
     - 0.207
     - 1.079 / 1.237
     - hold -0.061
     - ``hist0_addr[5]$_DFFE_PP_ sdfxtp_2`` 0.207; ``net to det_record[5]$_DFFE_PP_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.080
     - ``u_input.weight_q[13][11]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[9]$_DFF_P_``
     - 1
     - 0.234
     - 1.060 / 1.245
     - hold -0.067
     - ``u_input.weight_q[13][11]$_DFFE_PP_ sdfxtp_1`` 0.234; ``net to u_regs.apod_capture_q[9]$_DFF_P_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.080
     - ``phase[8]$_DFF_P_``
     - ``u_lane0.phase_q[8]$_DFF_P_``
     - 1
     - 0.213
     - 1.150 / 1.330
     - hold -0.042
     - ``phase[8]$_DFF_P_ sdfxtp_1`` 0.212; ``net to u_lane0.phase_q[8]$_DFF_P_/D`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.098
     - ``u_delay.g_lane[0].position_b_q[5]$_SDFF_PP1_``
     - ``u_delay.g_lane[0].u_steer_product.carry_row_q[1]$_DFF_P_``
     - 1
     - 0.213
     - 1.143 / 1.341
     - hold -0.063
     - ``u_delay.g_lane[0].position_b_q[5]$_SDFF_PP1_ sdfxtp_1`` 0.213; ``net to u_delay.g_lane[0].u_steer_product.carry_row_q[1]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.100
     - ``u_lane2.phase_q[4]$_DFF_P_``
     - ``u_lane2.phase_q[3]$_DFF_P_``
     - 1
     - 0.222
     - 1.163 / 1.391
     - hold -0.065
     - ``u_lane2.phase_q[4]$_DFF_P_ sdfxtp_1`` 0.221; ``net to u_lane2.phase_q[3]$_DFF_P_/SCD`` 0.000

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
     - +16.562
     - ``u_geo.u_macro``
     - ``u_delay.steer_next_q[0]$_DFFE_PP_``
     - 9
     - 2.542
     - 3.797 / 3.527
     - setup 0.433
     - ``u_geo.u_macro sram_32x256`` 0.389; ``wire6875 buf_2`` 0.358; ``wire6874 buf_4`` 0.354
   * - 2
     - sign-off
     - clk_scan
     - +16.656
     - ``u_geo.u_macro``
     - ``u_delay.steer_next_q[11]$_DFFE_PP_``
     - 8
     - 2.456
     - 3.797 / 3.536
     - setup 0.433
     - ``u_geo.u_macro sram_32x256`` 0.390; ``wire6869 buf_4`` 0.362; ``max_cap6867 buf_2`` 0.354
   * - 3
     - sign-off
     - clk_scan
     - +16.740
     - ``u_geo.u_macro``
     - ``u_delay.steer_next_q[15]$_DFFE_PP_``
     - 8
     - 2.362
     - 3.797 / 3.528
     - setup 0.435
     - ``wire6850 buf_2`` 0.404; ``u_geo.u_macro sram_32x256`` 0.386; ``wire6851 buf_2`` 0.369
   * - 4
     - sign-off
     - clk_scan
     - +16.767
     - ``u_geo.u_macro``
     - ``u_delay.steer_next_q[14]$_DFFE_PP_``
     - 8
     - 2.350
     - 3.797 / 3.536
     - setup 0.428
     - ``wire6855 buf_2`` 0.392; ``max_cap6856 buf_2`` 0.388; ``u_geo.u_macro sram_32x256`` 0.386
   * - 5
     - sign-off
     - clk_scan
     - +16.819
     - ``u_geo.u_macro``
     - ``u_delay.steer_next_q[9]$_DFFE_PP_``
     - 8
     - 2.287
     - 3.797 / 3.530
     - setup 0.434
     - ``u_geo.u_macro sram_32x256`` 0.387; ``wire6818 buf_2`` 0.374; ``wire6817 buf_4`` 0.369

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
     - +0.031
     - ``cfg_addr[0]``
     - ``req_addr[0]$_DFFE_PP_``
     - 3
     - 0.189
     - 1.218 / 1.367
     - in 0.000, hold -0.040
     - ``input5450 buf_4`` 0.063; ``_058614_ a21oi_1`` 0.057; ``_058613_ nor2_1`` 0.052
   * - 2
     - sign-off
     - clk_scan
     - +0.033
     - ``cfg_wdata[17]``
     - ``req_wdata[17]$_DFFE_PP_``
     - 3
     - 0.190
     - 1.218 / 1.365
     - in 0.000, hold -0.040
     - ``input5471 buf_4`` 0.061; ``_058658_ a21oi_1`` 0.057; ``_058657_ nor2_1`` 0.056
   * - 3
     - sign-off
     - clk_scan
     - +0.034
     - ``cfg_addr[5]``
     - ``req_addr[5]$_DFFE_PP_``
     - 3
     - 0.195
     - 1.218 / 1.370
     - in 0.000, hold -0.040
     - ``input5457 buf_4`` 0.095; ``_058597_ a21oi_1`` 0.047; ``_058596_ nor2_1`` 0.036
   * - 4
     - sign-off
     - clk_scan
     - +0.034
     - ``cfg_addr[7]``
     - ``req_addr[7]$_DFFE_PP_``
     - 3
     - 0.196
     - 1.218 / 1.370
     - in 0.000, hold -0.040
     - ``input5459 buf_4`` 0.099; ``_058591_ a21oi_1`` 0.045; ``_058590_ nor2_1`` 0.035
   * - 5
     - sign-off
     - clk_scan
     - +0.034
     - ``cfg_addr[6]``
     - ``req_addr[6]$_DFFE_PP_``
     - 3
     - 0.196
     - 1.218 / 1.370
     - in 0.000, hold -0.040
     - ``input5458 buf_4`` 0.102; ``_058594_ a21oi_1`` 0.042; ``_058593_ nor2_1`` 0.034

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
     - +2.346
     - ``det_record[6]$_DFFE_PP_``
     - ``det_record[6]``
     - 2
     - 1.744
     - 3.300 / 3.365
     - out 8.100
     - ``det_record[6]$_DFFE_PP_ sdfxtp_1`` 1.185; ``output5602 buf_4`` 0.558; ``net to det_record[6]`` 0.001
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.342
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.599
     - 3.365 / 2.936
     - in 8.100, setup 0.655
     - ``_058552_ maj3_1`` 0.826; ``input5497 buf_4`` 0.336; ``_058553_ xor2_1`` 0.308
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +3.603
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 7
     - 1.885
     - 3.365 / 2.951
     - in 5.600, setup 0.622
     - ``wire7860 buf_6`` 0.365; ``wire7379 buf_8`` 0.302; ``wire7839 buf_6`` 0.296
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.257
     - ``det_record[33]$_DFFE_PP_``
     - ``det_record[33]``
     - 2
     - 0.308
     - 1.129 / 1.130
     - out 0.000
     - ``det_record[33]$_DFFE_PP_ sdfxtp_1`` 0.202; ``output5592 buf_4`` 0.105; ``net to det_record[33]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.279
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.375
     - 1.130 / 1.229
     - in 0.000, hold -0.052
     - ``input5497 buf_4`` 0.106; ``_055208_ nor2_1`` 0.103; ``place4504 buf_1`` 0.077
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.266
     - ``in_data[1]``
     - ``u_input.capture_data_q[1]$_DFF_P_``
     - 2
     - 0.425
     - 1.130 / 1.276
     - in 0.000, hold -0.037
     - ``hold8115 dlygate4sd3_1`` 0.350; ``input5509 buf_4`` 0.059; ``in_data[1] port`` 0.015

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
     - +21.949
     - ``det_record[6]$_DFFE_PP_``
     - ``det_record[6]``
     - 2
     - 1.744
     - 3.572 / 3.640
     - out 16.000
     - ``det_record[6]$_DFFE_PP_ sdfxtp_1`` 1.185; ``output5602 buf_4`` 0.558; ``net to det_record[6]`` 0.001
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.913
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.599
     - 3.640 / 3.183
     - in 16.000, setup 0.655
     - ``_058552_ maj3_1`` 0.826; ``input5497 buf_4`` 0.336; ``_058553_ xor2_1`` 0.308
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +20.675
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 7
     - 1.885
     - 3.640 / 3.198
     - in 16.000, setup 0.622
     - ``wire7860 buf_6`` 0.365; ``wire7379 buf_8`` 0.302; ``wire7839 buf_6`` 0.296
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.257
     - ``det_record[33]$_DFFE_PP_``
     - ``det_record[33]``
     - 2
     - 0.308
     - 1.217 / 1.218
     - out 0.000
     - ``det_record[33]$_DFFE_PP_ sdfxtp_1`` 0.202; ``output5592 buf_4`` 0.105; ``net to det_record[33]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.270
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.375
     - 1.218 / 1.326
     - in 0.000, hold -0.052
     - ``input5497 buf_4`` 0.106; ``_055208_ nor2_1`` 0.103; ``place4504 buf_1`` 0.077
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.257
     - ``in_data[1]``
     - ``u_input.capture_data_q[1]$_DFF_P_``
     - 2
     - 0.425
     - 1.218 / 1.373
     - in 0.000, hold -0.037
     - ``hold8115 dlygate4sd3_1`` 0.350; ``input5509 buf_4`` 0.059; ``in_data[1] port`` 0.015
