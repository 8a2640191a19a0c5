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
     - +0.440
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 7
     - 2.505
     - 3.353 / 2.927
     - in 8.100, setup 0.654
     - ``_058387_ maj3_1`` 0.868; ``input5877 buf_4`` 0.330; ``_058388_ xor2_1`` 0.314
   * - 2
     - sign-off
     - clk_core
     - +0.636
     - ``det_ready``
     - ``det_record[2]$_DFFE_PP_``
     - 6
     - 2.486
     - 3.353 / 2.925
     - in 8.100, setup 0.476
     - ``place4359 buf_8`` 0.701; ``place4360 buf_6`` 0.647; ``input5877 buf_4`` 0.330
   * - 3
     - sign-off
     - clk_core
     - +0.645
     - ``beam_shift[1]$_DFFE_PN0P_``
     - ``u_combine.total_i_q[22]$_DFF_P_``
     - 24
     - 10.635
     - 3.371 / 2.948
     - setup 0.461
     - ``beam_shift[1]$_DFFE_PN0P_ sdfrtp_4`` 1.027; ``_076757_ o21ai_0`` 1.025; ``_077044_ xor2_1`` 0.815
   * - 4
     - sign-off
     - clk_core
     - +0.648
     - ``u_input.u_multiply_i.b[13]$_DFF_P_``
     - ``u_input.u_multiply_i.sum_row_q[15]$_DFF_P_``
     - 30
     - 10.857
     - 3.462 / 3.064
     - setup 0.442
     - ``_098041_ xor2_1`` 1.008; ``place4034 buf_4`` 0.864; ``_098076_ or2_2`` 0.760
   * - 5
     - sign-off
     - clk_core
     - +0.653
     - ``beam_shift[1]$_DFFE_PN0P_``
     - ``u_combine.total_i_q[18]$_DFF_P_``
     - 23
     - 10.739
     - 3.371 / 2.951
     - setup 0.351
     - ``beam_shift[1]$_DFFE_PN0P_ sdfrtp_4`` 1.027; ``_076757_ o21ai_0`` 1.025; ``place4628 buf_2`` 0.621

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
     - +0.049
     - ``u_input.weight_q[4][1]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[1]$_DFF_P_``
     - 1
     - 0.234
     - 1.063 / 1.279
     - hold -0.068
     - ``u_input.weight_q[4][1]$_DFFE_PP_ sdfxtp_1`` 0.234; ``net to u_regs.apod_capture_q[1]$_DFF_P_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.051
     - ``rec[23]$_DFF_P_``
     - ``u_fifo.entry_q[2][22]$_DFFE_PP_``
     - 1
     - 0.203
     - 1.085 / 1.264
     - hold -0.062
     - ``rec[23]$_DFF_P_ sdfxtp_1`` 0.203; ``net to u_fifo.entry_q[2][22]$_DFFE_PP_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.053
     - ``scan_in[5]``
     - ``u_regs.rep_capture_q[18]$_DFFE_PP_``
     - 2
     - 0.208
     - 1.127 / 1.292
     - in 0.000, hold -0.060
     - ``scan_input5 buf_4`` 0.100; ``wire8038 buf_6`` 0.089; ``scan_in[5] port`` 0.016
   * - 4
     - sign-off
     - clk_core
     - +0.054
     - ``u_input.weight_q[3][5]$_DFFE_PP_``
     - ``apod_index[2]$_DFF_P_``
     - 1
     - 0.240
     - 1.060 / 1.278
     - hold -0.069
     - ``u_input.weight_q[3][5]$_DFFE_PP_ sdfxtp_1`` 0.240; ``net to apod_index[2]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.055
     - ``u_input.weight_q[2][10]$_DFFE_PP_``
     - ``u_regs.sel_pulse$_DFF_P_``
     - 1
     - 0.228
     - 1.054 / 1.258
     - hold -0.066
     - ``u_input.weight_q[2][10]$_DFFE_PP_ sdfxtp_1`` 0.228; ``net to u_regs.sel_pulse$_DFF_P_/SCD`` 0.000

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
     - +16.048
     - ``u_dline0.u_macro``
     - ``u_lane0.sample_i_q[15]$_SDFF_PN0_``
     - 5
     - 3.033
     - 3.696 / 3.391
     - setup 0.514
     - ``_111757_ inv_1`` 1.175; ``_111756_ nand2_1`` 0.862; ``wire7174 buf_2`` 0.414
   * - 2
     - sign-off
     - clk_scan
     - +16.689
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[2]$_SDFF_PN0_``
     - 10
     - 2.383
     - 3.753 / 3.344
     - setup 0.415
     - ``u_dline2.u_macro sram_32x256`` 0.386; ``wire7837 buf_6`` 0.310; ``wire7087 buf_6`` 0.292
   * - 3
     - sign-off
     - clk_scan
     - +16.714
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[15]$_SDFF_PN0_``
     - 7
     - 2.549
     - 3.753 / 3.363
     - setup 0.242
     - ``_111731_ inv_1`` 0.513; ``wire7080 buf_2`` 0.476; ``wire6268 buf_6`` 0.424
   * - 4
     - sign-off
     - clk_scan
     - +16.752
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[0]$_SDFF_PN0_``
     - 8
     - 2.196
     - 3.753 / 3.345
     - setup 0.540
     - ``u_dline2.u_macro sram_32x256`` 0.386; ``_060275_ inv_1`` 0.383; ``wire7169 buf_6`` 0.285
   * - 5
     - sign-off
     - clk_scan
     - +16.823
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[6]$_SDFF_PN0_``
     - 7
     - 2.071
     - 3.753 / 3.312
     - setup 0.560
     - ``_060231_ inv_1`` 0.395; ``u_dline2.u_macro sram_32x256`` 0.391; ``wire7115 buf_4`` 0.374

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
     - +0.045
     - ``scan_in[5]``
     - ``u_regs.rep_capture_q[18]$_DFFE_PP_``
     - 2
     - 0.208
     - 1.211 / 1.385
     - in 0.000, hold -0.060
     - ``scan_input5 buf_4`` 0.100; ``wire8038 buf_6`` 0.089; ``scan_in[5] port`` 0.016
   * - 2
     - sign-off
     - clk_scan
     - +0.049
     - ``u_input.weight_q[4][1]$_DFFE_PP_``
     - ``u_regs.apod_capture_q[1]$_DFF_P_``
     - 1
     - 0.234
     - 1.146 / 1.371
     - hold -0.068
     - ``u_input.weight_q[4][1]$_DFFE_PP_ sdfxtp_1`` 0.234; ``net to u_regs.apod_capture_q[1]$_DFF_P_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_scan
     - +0.051
     - ``rec[23]$_DFF_P_``
     - ``u_fifo.entry_q[2][22]$_DFFE_PP_``
     - 1
     - 0.203
     - 1.168 / 1.355
     - hold -0.062
     - ``rec[23]$_DFF_P_ sdfxtp_1`` 0.203; ``net to u_fifo.entry_q[2][22]$_DFFE_PP_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_scan
     - +0.051
     - ``cfg_wdata[15]``
     - ``req_wdata[15]$_DFFE_PP_``
     - 3
     - 0.251
     - 1.211 / 1.398
     - in 0.000, hold -0.038
     - ``_059020_ nand2_1`` 0.103; ``_059021_ nand2_1`` 0.075; ``input5849 buf_4`` 0.057
   * - 5
     - sign-off
     - clk_scan
     - +0.054
     - ``u_input.weight_q[3][5]$_DFFE_PP_``
     - ``apod_index[2]$_DFF_P_``
     - 1
     - 0.240
     - 1.143 / 1.370
     - hold -0.069
     - ``u_input.weight_q[3][5]$_DFFE_PP_ sdfxtp_1`` 0.240; ``net to apod_index[2]$_DFF_P_/SCD`` 0.000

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
     - +2.425
     - ``det_record[34]$_DFFE_PP_``
     - ``det_record[34]``
     - 2
     - 1.655
     - 3.297 / 3.353
     - out 8.100
     - ``det_record[34]$_DFFE_PP_ sdfxtp_1`` 1.117; ``output5972 buf_4`` 0.537; ``net to det_record[34]`` 0.001
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.440
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 7
     - 2.505
     - 3.353 / 2.927
     - in 8.100, setup 0.654
     - ``_058387_ maj3_1`` 0.868; ``input5877 buf_4`` 0.330; ``_058388_ xor2_1`` 0.314
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +3.229
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 8
     - 2.227
     - 3.353 / 2.903
     - in 5.600, setup 0.619
     - ``place5645 buf_4`` 0.381; ``wire7601 buf_6`` 0.326; ``wire7605 buf_6`` 0.311
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.279
     - ``det_record[3]$_DFFE_PP_``
     - ``det_record[3]``
     - 2
     - 0.344
     - 1.112 / 1.127
     - out 0.000
     - ``det_record[3]$_DFFE_PP_ sdfxtp_1`` 0.226; ``output5978 buf_4`` 0.117; ``net to det_record[3]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.187
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 4
     - 0.274
     - 1.127 / 1.216
     - in 0.000, hold -0.052
     - ``input5877 buf_4`` 0.104; ``_054837_ nor2_4`` 0.080; ``_111228_ nand2_1`` 0.043
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.237
     - ``in_data[31]``
     - ``u_input.capture_data_q[31]$_DFF_P_``
     - 2
     - 0.423
     - 1.127 / 1.299
     - in 0.000, hold -0.037
     - ``hold8279 dlygate4sd3_1`` 0.354; ``input5902 buf_4`` 0.058; ``in_data[31] port`` 0.011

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
     - +22.029
     - ``det_record[34]$_DFFE_PP_``
     - ``det_record[34]``
     - 2
     - 1.655
     - 3.553 / 3.612
     - out 16.000
     - ``det_record[34]$_DFFE_PP_ sdfxtp_1`` 1.117; ``output5972 buf_4`` 0.537; ``net to det_record[34]`` 0.001
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +20.012
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 7
     - 2.505
     - 3.612 / 3.158
     - in 16.000, setup 0.654
     - ``_058387_ maj3_1`` 0.868; ``input5877 buf_4`` 0.330; ``_058388_ xor2_1`` 0.314
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +20.301
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 8
     - 2.227
     - 3.612 / 3.135
     - in 16.000, setup 0.619
     - ``place5645 buf_4`` 0.381; ``wire7601 buf_6`` 0.326; ``wire7605 buf_6`` 0.311
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.278
     - ``det_record[3]$_DFFE_PP_``
     - ``det_record[3]``
     - 2
     - 0.344
     - 1.195 / 1.211
     - out 0.000
     - ``det_record[3]$_DFFE_PP_ sdfxtp_1`` 0.226; ``output5978 buf_4`` 0.117; ``net to det_record[3]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.179
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 4
     - 0.274
     - 1.211 / 1.308
     - in 0.000, hold -0.052
     - ``input5877 buf_4`` 0.104; ``_054837_ nor2_4`` 0.080; ``_111228_ nand2_1`` 0.043
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.229
     - ``in_data[31]``
     - ``u_input.capture_data_q[31]$_DFF_P_``
     - 2
     - 0.423
     - 1.211 / 1.391
     - in 0.000, hold -0.037
     - ``hold8279 dlygate4sd3_1`` 0.354; ``input5902 buf_4`` 0.058; ``in_data[31] port`` 0.011
