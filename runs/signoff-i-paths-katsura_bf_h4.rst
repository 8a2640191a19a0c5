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
     - +0.133
     - ``apod_index[0]$_DFFE_PP_``
     - ``mag_shift[3]$_DFFE_PN0P_``
     - 26
     - 10.993
     - 3.447 / 2.963
     - setup 0.708
     - ``_058368_ nor2_2`` 1.129; ``apod_index[0]$_DFFE_PP_ sdfxtp_4`` 1.015; ``_058341_ nor2_4`` 0.894
   * - 2
     - sign-off
     - clk_core
     - +0.189
     - ``apod_index[0]$_DFFE_PP_``
     - ``reply_rdata[7]$_SDFFE_PP0P_``
     - 20
     - 11.395
     - 3.447 / 3.082
     - setup 0.464
     - ``_059452_ nand3_1`` 1.091; ``apod_index[0]$_DFFE_PP_ sdfxtp_4`` 1.015; ``place5029 buf_4`` 0.992
   * - 3
     - sign-off
     - clk_core
     - +0.190
     - ``apod_index[0]$_DFFE_PP_``
     - ``reply_rdata[1]$_SDFFE_PP0P_``
     - 23
     - 11.680
     - 3.447 / 3.116
     - setup 0.254
     - ``place5023 buf_6`` 1.308; ``place5026 buf_4`` 1.290; ``apod_index[0]$_DFFE_PP_ sdfxtp_4`` 1.015
   * - 4
     - sign-off
     - clk_core
     - +0.228
     - ``apod_index[0]$_DFFE_PP_``
     - ``mag_shift[0]$_DFFE_PN0P_``
     - 26
     - 10.934
     - 3.447 / 2.960
     - setup 0.670
     - ``_058368_ nor2_2`` 1.129; ``apod_index[0]$_DFFE_PP_ sdfxtp_4`` 1.015; ``_058341_ nor2_4`` 0.894
   * - 5
     - sign-off
     - clk_core
     - +0.243
     - ``det_ready``
     - ``det_record[35]$_DFFE_PP_``
     - 6
     - 2.826
     - 3.357 / 2.901
     - in 8.100, setup 0.500
     - ``place4646 buf_2`` 1.011; ``place4647 buf_2`` 0.551; ``_057471_ a31oi_1`` 0.439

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
     - +0.063
     - ``u_delay.beam_e_q[4]$_DFF_P_``
     - ``u_input.multiply_element_q[11]$_DFF_P_``
     - 1
     - 0.216
     - 1.126 / 1.307
     - hold -0.064
     - ``u_delay.beam_e_q[4]$_DFF_P_ sdfxtp_1`` 0.216; ``net to u_input.multiply_element_q[11]$_DFF_P_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.084
     - ``u_delay.j_c_q[2]$_DFF_P_``
     - ``u_input.weight_slot_q[0]$_DFF_P_``
     - 1
     - 0.197
     - 1.135 / 1.274
     - hold -0.061
     - ``u_delay.j_c_q[2]$_DFF_P_ sdfxtp_1`` 0.197; ``net to u_input.weight_slot_q[0]$_DFF_P_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.088
     - ``done$_DFF_PN0_``
     - ``overrun_event$_DFF_PN0_``
     - 1
     - 0.197
     - 1.101 / 1.292
     - hold -0.118
     - ``done$_DFF_PN0_ sdfrtp_1`` 0.197; ``net to overrun_event$_DFF_PN0_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.097
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[14]$_DFF_P_``
     - ``u_mf.u_lane2.u_multiply_ii.sum_row_q[14]$_DFF_P_``
     - 1
     - 0.221
     - 1.101 / 1.254
     - hold -0.065
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[14]$_DFF_P_ sdfxtp_1`` 0.221; ``net to u_mf.u_lane2.u_multiply_ii.sum_row_q[14]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.101
     - ``u_delay.g_lane[0].u_steer_product.carry_row_q[22]$_DFF_P_``
     - ``u_input.weight_q[17][1]$_DFFE_PP_``
     - 1
     - 0.217
     - 1.121 / 1.265
     - hold -0.064
     - ``u_delay.g_lane[0].u_steer_product.carry_row_q[22]$_DFF_P_ sdfxtp_1`` 0.216; ``net to u_input.weight_q[17][1]$_DFFE_PP_/SCD`` 0.000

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
     - +16.714
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[0]$_SDFF_PN0_``
     - 8
     - 2.268
     - 3.841 / 3.344
     - setup 0.430
     - ``u_dline2.u_macro sram_32x256`` 0.389; ``wire6630 buf_6`` 0.375; ``place4610 buf_4`` 0.372
   * - 2
     - sign-off
     - clk_scan
     - +16.789
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[1]$_SDFF_PN0_``
     - 5
     - 2.060
     - 3.849 / 3.339
     - setup 0.552
     - ``_060408_ inv_1`` 0.952; ``u_dline0.u_macro sram_32x256`` 0.392; ``wire7464 buf_4`` 0.304
   * - 3
     - sign-off
     - clk_scan
     - +16.809
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[15]$_SDFF_PN0_``
     - 8
     - 2.154
     - 3.841 / 3.318
     - setup 0.423
     - ``u_dline2.u_macro sram_32x256`` 0.407; ``wire7449 buf_4`` 0.348; ``wire6642 buf_6`` 0.304
   * - 4
     - sign-off
     - clk_scan
     - +17.028
     - ``u_rep1.u_macro``
     - ``u_mf.g_lane3.u_lane3.replica[8]$_DFF_P_``
     - 7
     - 1.939
     - 3.764 / 3.288
     - setup 0.420
     - ``u_rep1.u_macro sram_32x256`` 0.387; ``wire7239 buf_2`` 0.318; ``wire7238 buf_6`` 0.281
   * - 5
     - sign-off
     - clk_scan
     - +17.046
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_q_q[14]$_SDFF_PN0_``
     - 5
     - 1.878
     - 3.849 / 3.337
     - setup 0.434
     - ``_060380_ inv_1`` 0.570; ``wire6776 buf_6`` 0.565; ``u_dline0.u_macro sram_32x256`` 0.390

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
     - +0.032
     - ``req_wdata[11]$_DFFE_PP_``
     - ``apod_wdata[11]$_DFFE_PP_``
     - 3
     - 0.291
     - 1.121 / 1.412
     - hold -0.070
     - ``req_wdata[11]$_DFFE_PP_ sdfxtp_1`` 0.199; ``_058073_ inv_1`` 0.048; ``_058287_ o21ai_0`` 0.043
   * - 2
     - sign-off
     - clk_scan
     - +0.032
     - ``req_wdata[7]$_DFFE_PP_``
     - ``apod_wdata[7]$_DFFE_PP_``
     - 3
     - 0.276
     - 1.116 / 1.393
     - hold -0.072
     - ``req_wdata[7]$_DFFE_PP_ sdfxtp_1`` 0.191; ``_058295_ o21ai_0`` 0.043; ``_058085_ inv_1`` 0.042
   * - 3
     - sign-off
     - clk_scan
     - +0.040
     - ``req_wdata[15]$_DFFE_PP_``
     - ``apod_wdata[15]$_DFFE_PP_``
     - 3
     - 0.283
     - 1.116 / 1.394
     - hold -0.073
     - ``req_wdata[15]$_DFFE_PP_ sdfxtp_1`` 0.193; ``_058278_ o21ai_0`` 0.047; ``_058059_ inv_1`` 0.042
   * - 4
     - sign-off
     - clk_scan
     - +0.041
     - ``req_wdata[4]$_DFFE_PP_``
     - ``apod_wdata[4]$_DFFE_PP_``
     - 3
     - 0.283
     - 1.116 / 1.393
     - hold -0.073
     - ``req_wdata[4]$_DFFE_PP_ sdfxtp_1`` 0.190; ``_058094_ inv_1`` 0.047; ``_058301_ o21ai_0`` 0.046
   * - 5
     - sign-off
     - clk_scan
     - +0.043
     - ``req_wdata[29]$_DFFE_PP_``
     - ``table_wdata[29]$_DFFE_PP_``
     - 3
     - 0.308
     - 1.115 / 1.414
     - hold -0.072
     - ``req_wdata[29]$_DFFE_PP_ sdfxtp_1`` 0.198; ``_058015_ inv_1`` 0.056; ``_058247_ o21ai_0`` 0.053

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
     - +2.382
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.557
     - 3.443 / 3.357
     - out 8.100
     - ``det_valid$_DFFE_PN0P_ sdfrtp_2`` 0.870; ``place2328 buf_4`` 0.344; ``output6346 buf_4`` 0.342
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.243
     - ``det_ready``
     - ``det_record[35]$_DFFE_PP_``
     - 6
     - 2.826
     - 3.357 / 2.901
     - in 8.100, setup 0.500
     - ``place4646 buf_2`` 1.011; ``place4647 buf_2`` 0.551; ``_057471_ a31oi_1`` 0.439
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +3.439
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 8
     - 2.308
     - 3.357 / 3.188
     - in 5.600, setup 0.608
     - ``wire8258 buf_6`` 0.384; ``wire7824 buf_6`` 0.325; ``wire8238 buf_6`` 0.318
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.225
     - ``det_record[29]$_DFFE_PP_``
     - ``det_record[29]``
     - 2
     - 0.309
     - 1.097 / 1.131
     - out 0.000
     - ``det_record[29]$_DFFE_PP_ sdfxtp_2`` 0.205; ``output6327 buf_4`` 0.103; ``net to det_record[29]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.215
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.371
     - 1.131 / 1.290
     - in 0.000, hold -0.053
     - ``wire1102 buf_16`` 0.090; ``_054838_ nor2_1`` 0.087; ``place5081 buf_1`` 0.075
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.264
     - ``in_data[30]``
     - ``u_input.capture_data_q[30]$_DFF_P_``
     - 2
     - 0.422
     - 1.131 / 1.277
     - in 0.000, hold -0.037
     - ``hold8507 dlygate4sd3_1`` 0.353; ``input6261 buf_4`` 0.060; ``in_data[30] port`` 0.009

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
     - +21.978
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.557
     - 3.767 / 3.678
     - out 16.000
     - ``det_valid$_DFFE_PN0P_ sdfrtp_2`` 0.870; ``place2328 buf_4`` 0.344; ``output6346 buf_4`` 0.342
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.816
     - ``det_ready``
     - ``det_record[35]$_DFFE_PP_``
     - 6
     - 2.826
     - 3.678 / 3.195
     - in 16.000, setup 0.500
     - ``place4646 buf_2`` 1.011; ``place4647 buf_2`` 0.551; ``_057471_ a31oi_1`` 0.439
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +20.512
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 8
     - 2.308
     - 3.678 / 3.481
     - in 16.000, setup 0.608
     - ``wire8258 buf_6`` 0.384; ``wire7824 buf_6`` 0.325; ``wire8238 buf_6`` 0.318
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.227
     - ``det_record[29]$_DFFE_PP_``
     - ``det_record[29]``
     - 2
     - 0.309
     - 1.202 / 1.234
     - out 0.000
     - ``det_record[29]$_DFFE_PP_ sdfxtp_2`` 0.205; ``output6327 buf_4`` 0.103; ``net to det_record[29]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.202
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.371
     - 1.234 / 1.405
     - in 0.000, hold -0.053
     - ``wire1102 buf_16`` 0.090; ``_054838_ nor2_1`` 0.087; ``place5081 buf_1`` 0.075
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.251
     - ``in_data[30]``
     - ``u_input.capture_data_q[30]$_DFF_P_``
     - 2
     - 0.422
     - 1.234 / 1.392
     - in 0.000, hold -0.037
     - ``hold8507 dlygate4sd3_1`` 0.353; ``input6261 buf_4`` 0.060; ``in_data[30] port`` 0.009
