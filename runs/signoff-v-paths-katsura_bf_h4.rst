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
     - +0.336
     - ``u_lane0.u_product_qc.carry_row_q[1]$_DFF_P_``
     - ``u_lane0.product_qc[26]$_DFF_P_``
     - 21
     - 11.032
     - 3.361 / 2.897
     - setup 0.446
     - ``_078021_ maj3_1`` 1.085; ``_078023_ maj3_1`` 1.068; ``_078022_ maj3_1`` 1.004
   * - 2
     - sign-off
     - clk_core
     - +0.358
     - ``det_ready``
     - ``det_record[14]$_DFFE_PP_``
     - 6
     - 2.768
     - 3.306 / 2.873
     - in 8.100, setup 0.466
     - ``place4176 buf_6`` 0.822; ``place4177 buf_6`` 0.753; ``_058075_ a31oi_1`` 0.362
   * - 3
     - sign-off
     - clk_core
     - +0.360
     - ``det_ready``
     - ``det_record[20]$_DFFE_PP_``
     - 6
     - 2.767
     - 3.306 / 2.875
     - in 8.100, setup 0.467
     - ``place4176 buf_6`` 0.822; ``place4177 buf_6`` 0.753; ``_058019_ a31oi_1`` 0.360
   * - 4
     - sign-off
     - clk_core
     - +0.362
     - ``u_lane0.u_product_qc.carry_row_q[1]$_DFF_P_``
     - ``u_lane0.product_qc[25]$_DFF_P_``
     - 21
     - 10.988
     - 3.361 / 2.889
     - setup 0.456
     - ``_078021_ maj3_1`` 1.085; ``_078023_ maj3_1`` 1.068; ``_078022_ maj3_1`` 1.004
   * - 5
     - sign-off
     - clk_core
     - +0.364
     - ``det_ready``
     - ``det_record[30]$_DFFE_PP_``
     - 6
     - 2.763
     - 3.306 / 2.875
     - in 8.100, setup 0.467
     - ``place4176 buf_6`` 0.822; ``place4177 buf_6`` 0.753; ``_057939_ a31oi_1`` 0.356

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
     - +0.041
     - ``u_input.weight_q[5][1]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[10]$_DFF_P_``
     - 1
     - 0.244
     - 1.051 / 1.288
     - hold -0.069
     - ``u_input.weight_q[5][1]$_DFFE_PP_ sdfxtp_1`` 0.243; ``net to u_regs.apod_capture_q[10]$_DFF_P_/SCD`` 0.001
   * - 2
     - sign-off
     - clk_core
     - +0.041
     - ``u_input.weight_q[18][11]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[15]$_DFF_P_``
     - 1
     - 0.224
     - 1.077 / 1.289
     - hold -0.065
     - ``u_input.weight_q[18][11]$_DFFE_PP_ sdfxtp_1`` 0.223; ``net to u_regs.apod_capture_q[15]$_DFF_P_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.042
     - ``u_input.weight_q[18][13]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[5]$_DFF_P_``
     - 1
     - 0.225
     - 1.075 / 1.288
     - hold -0.066
     - ``u_input.weight_q[18][13]$_DFFE_PP_ sdfxtp_1`` 0.225; ``net to u_regs.apod_capture_q[5]$_DFF_P_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.051
     - ``u_input.weight_q[18][5]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[1]$_DFF_P_``
     - 1
     - 0.232
     - 1.075 / 1.288
     - hold -0.067
     - ``u_input.weight_q[18][5]$_DFFE_PP_ sdfxtp_1`` 0.232; ``net to u_regs.apod_capture_q[1]$_DFF_P_/SCD`` 0.001
   * - 5
     - sign-off
     - clk_core
     - +0.055
     - ``u_delay.beam_c_q[0]$_DFF_P_``
     - ``u_mf.rep_capture[41]$_DFF_P_``
     - 1
     - 0.202
     - 1.077 / 1.249
     - hold -0.061
     - ``u_delay.beam_c_q[0]$_DFF_P_ sdfxtp_1`` 0.202; ``net to u_mf.rep_capture[41]$_DFF_P_/SCD`` 0.000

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
     - +16.128
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[15]$_SDFF_PN0_``
     - 8
     - 3.041
     - 3.751 / 3.363
     - setup 0.350
     - ``_111744_ nand2_1`` 0.623; ``wire6361 buf_6`` 0.574; ``_111745_ inv_1`` 0.406
   * - 2
     - sign-off
     - clk_scan
     - +16.832
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[2]$_SDFF_PN0_``
     - 9
     - 2.219
     - 3.751 / 3.318
     - setup 0.424
     - ``u_dline2.u_macro sram_32x256`` 0.387; ``wire6955 buf_4`` 0.288; ``wire8924 buf_6`` 0.281
   * - 3
     - sign-off
     - clk_scan
     - +16.832
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[1]$_SDFF_PN0_``
     - 9
     - 2.220
     - 3.751 / 3.318
     - setup 0.422
     - ``u_dline2.u_macro sram_32x256`` 0.401; ``wire7561 buf_6`` 0.293; ``wire6991 buf_6`` 0.278
   * - 4
     - sign-off
     - clk_scan
     - +16.845
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[6]$_SDFF_PN0_``
     - 7
     - 2.034
     - 3.751 / 3.291
     - setup 0.570
     - ``_060123_ inv_1`` 0.413; ``u_dline2.u_macro sram_32x256`` 0.403; ``wire6930 buf_6`` 0.284
   * - 5
     - sign-off
     - clk_scan
     - +16.865
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[15]$_SDFF_PN0_``
     - 7
     - 2.150
     - 3.751 / 3.292
     - setup 0.433
     - ``wire6197 buf_6`` 0.423; ``u_dline2.u_macro sram_32x256`` 0.390; ``_111750_ inv_1`` 0.367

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
     - +0.037
     - ``cfg_wdata[9]``
     - ``req_wdata[9]$_DFFE_PP_``
     - 2
     - 0.201
     - 1.230 / 1.382
     - in 0.000, hold -0.038
     - ``input5766 buf_4`` 0.101; ``_058905_ mux2_1`` 0.078; ``cfg_wdata[9] port`` 0.023
   * - 2
     - sign-off
     - clk_scan
     - +0.038
     - ``cfg_wdata[29]``
     - ``req_wdata[29]$_DFFE_PP_``
     - 2
     - 0.202
     - 1.230 / 1.382
     - in 0.000, hold -0.038
     - ``input5756 buf_4`` 0.104; ``_058883_ mux2_1`` 0.080; ``cfg_wdata[29] port`` 0.017
   * - 3
     - sign-off
     - clk_scan
     - +0.041
     - ``u_input.weight_q[5][1]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[10]$_DFF_P_``
     - 1
     - 0.244
     - 1.172 / 1.422
     - hold -0.069
     - ``u_input.weight_q[5][1]$_DFFE_PP_ sdfxtp_1`` 0.243; ``net to u_regs.apod_capture_q[10]$_DFF_P_/SCD`` 0.001
   * - 4
     - sign-off
     - clk_scan
     - +0.041
     - ``u_input.weight_q[18][11]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[15]$_DFF_P_``
     - 1
     - 0.224
     - 1.198 / 1.422
     - hold -0.065
     - ``u_input.weight_q[18][11]$_DFFE_PP_ sdfxtp_1`` 0.223; ``net to u_regs.apod_capture_q[15]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_scan
     - +0.042
     - ``u_input.weight_q[18][13]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[5]$_DFF_P_``
     - 1
     - 0.225
     - 1.196 / 1.421
     - hold -0.066
     - ``u_input.weight_q[18][13]$_DFFE_PP_ sdfxtp_1`` 0.225; ``net to u_regs.apod_capture_q[5]$_DFF_P_/SCD`` 0.000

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
     - +2.142
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.892
     - 3.297 / 3.306
     - out 8.100
     - ``det_valid$_DFFE_PN0P_ sdfrtp_4`` 1.131; ``place2148 buf_4`` 0.408; ``output5878 buf_4`` 0.351
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.358
     - ``det_ready``
     - ``det_record[14]$_DFFE_PP_``
     - 6
     - 2.768
     - 3.306 / 2.873
     - in 8.100, setup 0.466
     - ``place4176 buf_6`` 0.822; ``place4177 buf_6`` 0.753; ``_058075_ a31oi_1`` 0.362
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +3.536
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 7
     - 1.891
     - 3.306 / 2.845
     - in 5.600, setup 0.637
     - ``wire7439 buf_6`` 0.352; ``wire7440 buf_8`` 0.311; ``wire833 buf_16`` 0.298
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.237
     - ``det_record[18]$_DFFE_PP_``
     - ``det_record[18]``
     - 2
     - 0.316
     - 1.080 / 1.109
     - out 0.000
     - ``det_record[18]$_DFFE_PP_ sdfxtp_1`` 0.207; ``output5848 buf_4`` 0.108; ``net to det_record[18]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.214
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.337
     - 1.109 / 1.234
     - in 0.000, hold -0.052
     - ``input5769 buf_6`` 0.095; ``_057847_ nor2_4`` 0.077; ``place4588 buf_1`` 0.076
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.242
     - ``in_data[28]``
     - ``u_input.capture_data_q[28]$_DFF_P_``
     - 2
     - 0.419
     - 1.109 / 1.273
     - in 0.000, hold -0.037
     - ``hold8107 dlygate4sd3_1`` 0.351; ``input5790 buf_4`` 0.058; ``in_data[28] port`` 0.010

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
     - +21.745
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.892
     - 3.677 / 3.689
     - out 16.000
     - ``det_valid$_DFFE_PN0P_ sdfrtp_4`` 1.131; ``place2148 buf_4`` 0.408; ``output5878 buf_4`` 0.351
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.918
     - ``det_ready``
     - ``det_record[14]$_DFFE_PP_``
     - 6
     - 2.768
     - 3.689 / 3.216
     - in 16.000, setup 0.466
     - ``place4176 buf_6`` 0.822; ``place4177 buf_6`` 0.753; ``_058075_ a31oi_1`` 0.362
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +20.596
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 7
     - 1.891
     - 3.689 / 3.189
     - in 16.000, setup 0.637
     - ``wire7439 buf_6`` 0.352; ``wire7440 buf_8`` 0.311; ``wire833 buf_16`` 0.298
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.236
     - ``det_record[18]$_DFFE_PP_``
     - ``det_record[18]``
     - 2
     - 0.316
     - 1.200 / 1.230
     - out 0.000
     - ``det_record[18]$_DFFE_PP_ sdfxtp_1`` 0.207; ``output5848 buf_4`` 0.108; ``net to det_record[18]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.202
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.337
     - 1.230 / 1.367
     - in 0.000, hold -0.052
     - ``input5769 buf_6`` 0.095; ``_057847_ nor2_4`` 0.077; ``place4588 buf_1`` 0.076
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.230
     - ``in_data[28]``
     - ``u_input.capture_data_q[28]$_DFF_P_``
     - 2
     - 0.419
     - 1.230 / 1.406
     - in 0.000, hold -0.037
     - ``hold8107 dlygate4sd3_1`` 0.351; ``input5790 buf_4`` 0.058; ``in_data[28] port`` 0.010
