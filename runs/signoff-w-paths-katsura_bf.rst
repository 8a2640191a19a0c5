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
     - +0.331
     - ``u_regs.cmd_write_q$_DFFE_PP_``
     - ``u_regs.clip_q$_DFFE_PN0P_``
     - 33
     - 10.949
     - 3.385 / 2.957
     - setup 0.639
     - ``u_regs.cmd_write_q$_DFFE_PP_ sdfxtp_1`` 0.765; ``wire8776 buf_6`` 0.412; ``wire8777 buf_6`` 0.409
   * - 2
     - sign-off
     - clk_core
     - +0.383
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.601
     - 3.323 / 2.928
     - in 8.100, setup 0.646
     - ``_054823_ maj3_1`` 0.825; ``wire963 buf_16`` 0.309; ``_054824_ xor2_1`` 0.308
   * - 3
     - sign-off
     - clk_core
     - +0.425
     - ``u_regs.cmd_write_q$_DFFE_PP_``
     - ``u_regs.overrun_q$_DFFE_PN0P_``
     - 33
     - 10.855
     - 3.385 / 2.958
     - setup 0.640
     - ``u_regs.cmd_write_q$_DFFE_PP_ sdfxtp_1`` 0.765; ``wire8776 buf_6`` 0.412; ``wire8777 buf_6`` 0.409
   * - 4
     - sign-off
     - clk_core
     - +0.453
     - ``u_regs.cmd_write_q$_DFFE_PP_``
     - ``arm$_DFF_PN0_``
     - 33
     - 11.093
     - 3.385 / 3.014
     - setup 0.376
     - ``u_regs.cmd_write_q$_DFFE_PP_ sdfxtp_1`` 0.765; ``_106173_ nor2_1`` 0.479; ``wire8776 buf_6`` 0.412
   * - 5
     - sign-off
     - clk_core
     - +0.507
     - ``det_ready``
     - ``det_record[31]$_DFFE_PP_``
     - 6
     - 2.644
     - 3.323 / 2.917
     - in 8.100, setup 0.468
     - ``place4296 buf_8`` 0.708; ``place4298 clkbuf_4`` 0.666; ``_073689_ a31oi_1`` 0.369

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
     - +0.031
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[15]$_DFF_P_``
     - ``u_mf.u_lane0.u_multiply_iq.carry_row_q[16]$_DFF_P_``
     - 1
     - 0.214
     - 1.071 / 1.282
     - hold -0.064
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[15]$_DFF_P_ sdfxtp_1`` 0.214; ``net to u_mf.u_lane0.u_multiply_iq.carry_row_q[16]$_DFF_P_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.035
     - ``u_delay.g_lane[0].u_phase_product.sum_row_q[10]$_DFF_P_``
     - ``u_mf.u_lane2.u_multiply_ii.carry_row_q[10]$_DFF_P_``
     - 1
     - 0.224
     - 1.061 / 1.281
     - hold -0.067
     - ``u_delay.g_lane[0].u_phase_product.sum_row_q[10]$_DFF_P_ sdfxtp_1`` 0.224; ``net to u_mf.u_lane2.u_multiply_ii.carry_row_q[10]$_DFF_P_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.049
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[14]$_DFF_P_``
     - ``u_mf.u_lane0.product_iq[17]$_DFF_P_``
     - 1
     - 0.225
     - 1.074 / 1.279
     - hold -0.066
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[14]$_DFF_P_ sdfxtp_1`` 0.224; ``net to u_mf.u_lane0.product_iq[17]$_DFF_P_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.070
     - ``u_input.slot_q[3]$_DFF_PN0_``
     - ``u_mf.rep_capture[38]$_DFF_P_``
     - 1
     - 0.198
     - 1.103 / 1.258
     - hold -0.062
     - ``u_input.slot_q[3]$_DFF_PN0_ sdfrtp_1`` 0.198; ``net to u_mf.rep_capture[38]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.074
     - ``mag_shift[3]$_DFFE_PN0P_``
     - ``u_mf.stage1_tap[2]$_DFF_P_``
     - 1
     - 0.211
     - 1.101 / 1.266
     - hold -0.064
     - ``mag_shift[3]$_DFFE_PN0P_ sdfrtp_1`` 0.211; ``net to u_mf.stage1_tap[2]$_DFF_P_/SCD`` 0.000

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
     - +16.462
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[15]$_SDFF_PN0_``
     - 7
     - 2.506
     - 3.691 / 3.212
     - setup 0.448
     - ``_104954_ nand2_1`` 0.554; ``wire6998 buf_4`` 0.421; ``wire6999 buf_2`` 0.407
   * - 2
     - sign-off
     - clk_scan
     - +16.629
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[0]$_SDFF_PN0_``
     - 10
     - 2.368
     - 3.691 / 3.218
     - setup 0.425
     - ``u_dline2.u_macro sram_32x256`` 0.385; ``wire7091 buf_4`` 0.277; ``wire9195 buf_6`` 0.273
   * - 3
     - sign-off
     - clk_scan
     - +16.718
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[0]$_SDFF_PN0_``
     - 7
     - 2.205
     - 3.691 / 3.174
     - setup 0.454
     - ``_061645_ nand2_1`` 0.430; ``u_dline2.u_macro sram_32x256`` 0.387; ``wire7057 buf_4`` 0.372
   * - 4
     - sign-off
     - clk_scan
     - +16.754
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[15]$_SDFF_PN0_``
     - 9
     - 2.209
     - 3.691 / 3.193
     - setup 0.434
     - ``u_dline2.u_macro sram_32x256`` 0.434; ``wire9196 buf_6`` 0.281; ``wire7060 buf_6`` 0.275
   * - 5
     - sign-off
     - clk_scan
     - +16.768
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[11]$_SDFF_PN0_``
     - 9
     - 2.177
     - 3.691 / 3.170
     - setup 0.429
     - ``u_dline2.u_macro sram_32x256`` 0.386; ``wire7081 buf_6`` 0.315; ``wire7082 buf_4`` 0.278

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
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[15]$_DFF_P_``
     - ``u_mf.u_lane0.u_multiply_iq.carry_row_q[16]$_DFF_P_``
     - 1
     - 0.214
     - 1.154 / 1.373
     - hold -0.064
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[15]$_DFF_P_ sdfxtp_1`` 0.214; ``net to u_mf.u_lane0.u_multiply_iq.carry_row_q[16]$_DFF_P_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_scan
     - +0.035
     - ``u_delay.g_lane[0].u_phase_product.sum_row_q[10]$_DFF_P_``
     - ``u_mf.u_lane2.u_multiply_ii.carry_row_q[10]$_DFF_P_``
     - 1
     - 0.224
     - 1.145 / 1.373
     - hold -0.067
     - ``u_delay.g_lane[0].u_phase_product.sum_row_q[10]$_DFF_P_ sdfxtp_1`` 0.224; ``net to u_mf.u_lane2.u_multiply_ii.carry_row_q[10]$_DFF_P_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_scan
     - +0.049
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[14]$_DFF_P_``
     - ``u_mf.u_lane0.product_iq[17]$_DFF_P_``
     - 1
     - 0.225
     - 1.157 / 1.371
     - hold -0.066
     - ``u_delay.g_lane[0].u_phase_product.carry_row_q[14]$_DFF_P_ sdfxtp_1`` 0.224; ``net to u_mf.u_lane0.product_iq[17]$_DFF_P_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_scan
     - +0.070
     - ``u_input.slot_q[3]$_DFF_PN0_``
     - ``u_mf.rep_capture[38]$_DFF_P_``
     - 1
     - 0.199
     - 1.186 / 1.350
     - hold -0.062
     - ``u_input.slot_q[3]$_DFF_PN0_ sdfrtp_1`` 0.198; ``net to u_mf.rep_capture[38]$_DFF_P_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_scan
     - +0.072
     - ``cfg_wdata[3]``
     - ``req_wdata[3]$_DFFE_PP_``
     - 2
     - 0.151
     - 1.200 / 1.268
     - in 0.000, hold -0.038
     - ``_055381_ mux2_1`` 0.067; ``input5778 buf_4`` 0.066; ``cfg_wdata[3] port`` 0.018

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
     - +2.383
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.737
     - 3.228 / 3.323
     - out 8.100
     - ``det_valid$_DFFE_PN0P_ sdfrtp_2`` 0.974; ``place2203 buf_4`` 0.411; ``output5894 buf_4`` 0.351
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.383
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.601
     - 3.323 / 2.928
     - in 8.100, setup 0.646
     - ``_054823_ maj3_1`` 0.825; ``wire963 buf_16`` 0.309; ``_054824_ xor2_1`` 0.308
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +3.268
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 8
     - 2.292
     - 3.323 / 2.988
     - in 5.600, setup 0.630
     - ``place5576 buf_4`` 0.373; ``wire7473 buf_6`` 0.342; ``wire7474 buf_6`` 0.322
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.266
     - ``det_record[33]$_DFFE_PP_``
     - ``det_record[33]``
     - 2
     - 0.335
     - 1.098 / 1.117
     - out 0.000
     - ``det_record[33]$_DFFE_PP_ sdfxtp_2`` 0.224; ``output5880 buf_4`` 0.111; ``net to det_record[33]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.283
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.377
     - 1.117 / 1.214
     - in 0.000, hold -0.052
     - ``wire963 buf_16`` 0.100; ``_054690_ nor2_2`` 0.091; ``place4299 buf_1`` 0.059
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.205
     - ``in_data[18]``
     - ``u_input.capture_data_q[18]$_DFF_P_``
     - 2
     - 0.424
     - 1.117 / 1.323
     - in 0.000, hold -0.037
     - ``hold8200 dlygate4sd3_1`` 0.350; ``input5796 buf_4`` 0.059; ``in_data[18] port`` 0.014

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
     - +21.982
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.737
     - 3.486 / 3.580
     - out 16.000
     - ``det_valid$_DFFE_PN0P_ sdfrtp_2`` 0.974; ``place2203 buf_4`` 0.411; ``output5894 buf_4`` 0.351
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.959
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.601
     - 3.580 / 3.160
     - in 16.000, setup 0.646
     - ``_054823_ maj3_1`` 0.825; ``wire963 buf_16`` 0.309; ``_054824_ xor2_1`` 0.308
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +20.344
     - ``in_valid``
     - ``u_input.capture_valid_q$_DFF_PN0_``
     - 8
     - 2.292
     - 3.580 / 3.221
     - in 16.000, setup 0.630
     - ``place5576 buf_4`` 0.373; ``wire7473 buf_6`` 0.342; ``wire7474 buf_6`` 0.322
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.267
     - ``det_record[33]$_DFFE_PP_``
     - ``det_record[33]``
     - 2
     - 0.335
     - 1.181 / 1.200
     - out 0.000
     - ``det_record[33]$_DFFE_PP_ sdfxtp_2`` 0.224; ``output5880 buf_4`` 0.111; ``net to det_record[33]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.274
     - ``det_ready``
     - ``det_valid$_DFFE_PN0P_``
     - 5
     - 0.377
     - 1.200 / 1.306
     - in 0.000, hold -0.052
     - ``wire963 buf_16`` 0.100; ``_054690_ nor2_2`` 0.091; ``place4299 buf_1`` 0.059
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.196
     - ``in_data[18]``
     - ``u_input.capture_data_q[18]$_DFF_P_``
     - 2
     - 0.424
     - 1.200 / 1.415
     - in 0.000, hold -0.037
     - ``hold8200 dlygate4sd3_1`` 0.350; ``input5796 buf_4`` 0.059; ``in_data[18] port`` 0.014
