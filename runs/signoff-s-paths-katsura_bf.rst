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
     - +0.084
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.767
     - 3.373 / 2.843
     - in 8.100, setup 0.644
     - ``_054385_ maj3_1`` 0.849; ``input5468 buf_4`` 0.363; ``_054386_ xor2_1`` 0.314
   * - 2
     - sign-off
     - clk_core
     - +0.316
     - ``det_ready``
     - ``u_fifo.count_q[1]$_DFF_PN0_``
     - 9
     - 2.528
     - 3.373 / 2.843
     - in 8.100, setup 0.650
     - ``input5468 buf_4`` 0.389; ``place3498 buf_1`` 0.347; ``_054296_ nand2_1`` 0.331
   * - 3
     - sign-off
     - clk_core
     - +0.370
     - ``u_lane1.u_product_qc.sum_row_q[1]$_DFF_P_``
     - ``u_lane1.product_qc[19]$_DFF_P_``
     - 18
     - 11.146
     - 3.466 / 3.074
     - setup 0.424
     - ``_071678_ maj3_2`` 1.024; ``_071676_ maj3_1`` 0.997; ``_071672_ maj3_1`` 0.963
   * - 4
     - sign-off
     - clk_core
     - +0.395
     - ``det_ready``
     - ``u_fifo.count_q[0]$_DFF_PN0_``
     - 9
     - 2.467
     - 3.373 / 2.843
     - in 8.100, setup 0.633
     - ``input5468 buf_4`` 0.389; ``place3498 buf_1`` 0.347; ``_054296_ nand2_1`` 0.331
   * - 5
     - sign-off
     - clk_core
     - +0.483
     - ``u_lane1.u_product_qc.sum_row_q[1]$_DFF_P_``
     - ``u_lane1.product_qc[20]$_DFF_P_``
     - 19
     - 10.950
     - 3.466 / 3.077
     - setup 0.510
     - ``_071678_ maj3_2`` 1.024; ``_071676_ maj3_1`` 0.997; ``_071672_ maj3_1`` 0.963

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
     - +0.057
     - ``u_delay.g_lane[1].tau_q[23]$_DFF_P_``
     - ``u_regs.sel_scale$_DFF_P_``
     - 1
     - 0.208
     - 1.068 / 1.247
     - hold -0.063
     - ``u_delay.g_lane[1].tau_q[23]$_DFF_P_ sdfxtp_1`` 0.208; ``net to u_regs.sel_scale$_DFF_P_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_core
     - +0.059
     - ``apod_index[0]$_DFF_P_``
     - ``u_input.weight_q[27][9]$_DFFE_PP_``
     - 1
     - 0.202
     - 1.111 / 1.279
     - hold -0.062
     - ``apod_index[0]$_DFF_P_ sdfxtp_1`` 0.201; ``net to u_input.weight_q[27][9]$_DFFE_PP_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_core
     - +0.063
     - ``u_fifo.entry_q[2][5]$_DFFE_PP_``
     - ``hist1_addr[7]$_DFFE_PP_``
     - 1
     - 0.221
     - 1.056 / 1.243
     - hold -0.065
     - ``u_fifo.entry_q[2][5]$_DFFE_PP_ sdfxtp_1`` 0.221; ``net to hist1_addr[7]$_DFFE_PP_/SCD`` 0.000
   * - 4
     - sign-off
     - clk_core
     - +0.064
     - ``u_fifo.entry_q[2][1]$_DFFE_PP_``
     - ``hist1_addr[0]$_DFFE_PP_``
     - 1
     - 0.222
     - 1.056 / 1.244
     - hold -0.066
     - ``u_fifo.entry_q[2][1]$_DFFE_PP_ sdfxtp_1`` 0.221; ``net to hist1_addr[0]$_DFFE_PP_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_core
     - +0.065
     - ``u_fifo.entry_q[0][1]$_DFFE_PP_``
     - ``hist1_addr[8]$_DFFE_PP_``
     - 1
     - 0.223
     - 1.056 / 1.244
     - hold -0.065
     - ``u_fifo.entry_q[0][1]$_DFFE_PP_ sdfxtp_1`` 0.223; ``net to hist1_addr[8]$_DFFE_PP_/SCD`` 0.000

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
     - +16.641
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[0]$_SDFF_PN0_``
     - 9
     - 2.394
     - 3.749 / 3.323
     - setup 0.442
     - ``u_dline2.u_macro sram_32x256`` 0.385; ``place3859 buf_2`` 0.372; ``wire5751 buf_6`` 0.355
   * - 2
     - sign-off
     - clk_scan
     - +16.779
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_i_q[0]$_SDFF_PN0_``
     - 8
     - 2.258
     - 3.749 / 3.321
     - setup 0.438
     - ``u_dline2.u_macro sram_32x256`` 0.407; ``place3858 buf_2`` 0.382; ``wire5752 buf_6`` 0.339
   * - 3
     - sign-off
     - clk_scan
     - +16.921
     - ``u_dline2.u_macro``
     - ``u_lane2.sample_q_q[15]$_SDFF_PN0_``
     - 7
     - 2.107
     - 3.749 / 3.323
     - setup 0.448
     - ``wire5748 buf_6`` 0.417; ``place3884 buf_2`` 0.409; ``u_dline2.u_macro sram_32x256`` 0.390
   * - 4
     - sign-off
     - clk_scan
     - +16.969
     - ``u_geo.u_macro``
     - ``u_delay.rho_q[7]$_DFFE_PP_``
     - 7
     - 1.968
     - 3.709 / 3.305
     - setup 0.466
     - ``u_geo.u_macro sram_32x256`` 0.386; ``wire6590 buf_4`` 0.378; ``max_cap6591 clkbuf_2`` 0.320
   * - 5
     - sign-off
     - clk_scan
     - +16.973
     - ``u_geo.u_macro``
     - ``u_delay.focus_q[7]$_DFFE_PP_``
     - 7
     - 1.960
     - 3.709 / 3.307
     - setup 0.471
     - ``u_geo.u_macro sram_32x256`` 0.386; ``wire6590 buf_4`` 0.378; ``max_cap6591 clkbuf_2`` 0.320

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
     - +0.057
     - ``u_delay.g_lane[1].tau_q[23]$_DFF_P_``
     - ``u_regs.sel_scale$_DFF_P_``
     - 1
     - 0.208
     - 1.154 / 1.342
     - hold -0.063
     - ``u_delay.g_lane[1].tau_q[23]$_DFF_P_ sdfxtp_1`` 0.208; ``net to u_regs.sel_scale$_DFF_P_/SCD`` 0.000
   * - 2
     - sign-off
     - clk_scan
     - +0.059
     - ``apod_index[0]$_DFF_P_``
     - ``u_input.weight_q[27][9]$_DFFE_PP_``
     - 1
     - 0.202
     - 1.197 / 1.375
     - hold -0.062
     - ``apod_index[0]$_DFF_P_ sdfxtp_1`` 0.201; ``net to u_input.weight_q[27][9]$_DFFE_PP_/SCD`` 0.000
   * - 3
     - sign-off
     - clk_scan
     - +0.061
     - ``reply_rdata[17]$_SDFFE_PP0P_``
     - ``cfg_rdata[17]$_DFFE_PN0P_``
     - 3
     - 0.297
     - 1.226 / 1.475
     - hold -0.052
     - ``reply_rdata[17]$_SDFFE_PP0P_ sdfxtp_1`` 0.226; ``_054661_ nand2_1`` 0.039; ``_054660_ nand2_1`` 0.032
   * - 4
     - sign-off
     - clk_scan
     - +0.063
     - ``u_fifo.entry_q[2][5]$_DFFE_PP_``
     - ``hist1_addr[7]$_DFFE_PP_``
     - 1
     - 0.221
     - 1.142 / 1.339
     - hold -0.065
     - ``u_fifo.entry_q[2][5]$_DFFE_PP_ sdfxtp_1`` 0.221; ``net to hist1_addr[7]$_DFFE_PP_/SCD`` 0.000
   * - 5
     - sign-off
     - clk_scan
     - +0.064
     - ``u_fifo.entry_q[2][1]$_DFFE_PP_``
     - ``hist1_addr[0]$_DFFE_PP_``
     - 1
     - 0.222
     - 1.143 / 1.340
     - hold -0.066
     - ``u_fifo.entry_q[2][1]$_DFFE_PP_ sdfxtp_1`` 0.221; ``net to hist1_addr[0]$_DFFE_PP_/SCD`` 0.000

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
     - +2.635
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.620
     - 3.143 / 3.373
     - out 8.100
     - ``det_valid$_DFFE_PN0P_ sdfrtp_1`` 0.865; ``place2087 buf_4`` 0.401; ``output5577 buf_4`` 0.352
   * - ``det_ready``, setup
     - port STA, also sign-off
     - clk_core
     - +0.084
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.767
     - 3.373 / 2.843
     - in 8.100, setup 0.644
     - ``_054385_ maj3_1`` 0.849; ``input5468 buf_4`` 0.363; ``_054386_ xor2_1`` 0.314
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_core
     - +3.859
     - ``in_first``
     - ``u_input.capture_first_q$_DFF_PN0_``
     - 5
     - 1.611
     - 3.373 / 2.998
     - in 5.600, setup 0.680
     - ``wire7085 buf_6`` 0.323; ``wire7086 buf_6`` 0.317; ``wire7749 buf_6`` 0.310
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_core
     - +0.211
     - ``det_record[28]$_DFFE_PP_``
     - ``det_record[28]``
     - 2
     - 0.323
     - 1.071 / 1.133
     - out 0.000
     - ``det_record[28]$_DFFE_PP_ sdfxtp_1`` 0.213; ``output5557 buf_4`` 0.109; ``net to det_record[28]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_core
     - +0.254
     - ``det_ready``
     - ``ready_q$_DFF_PN0_``
     - 3
     - 0.327
     - 1.133 / 1.210
     - in 0.000, hold -0.055
     - ``input5468 buf_4`` 0.133; ``wire8875 buf_6`` 0.093; ``wire797 buf_16`` 0.086
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_core
     - +0.257
     - ``in_data[16]``
     - ``u_input.capture_data_q[16]$_DFF_P_``
     - 2
     - 0.424
     - 1.133 / 1.286
     - in 0.000, hold -0.037
     - ``hold7764 dlygate4sd3_1`` 0.350; ``input5476 buf_4`` 0.060; ``in_data[16] port`` 0.013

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
     - +22.243
     - ``det_valid$_DFFE_PN0P_``
     - ``det_valid``
     - 3
     - 1.620
     - 3.412 / 3.649
     - out 16.000
     - ``det_valid$_DFFE_PN0P_ sdfrtp_1`` 0.865; ``place2087 buf_4`` 0.401; ``output5577 buf_4`` 0.352
   * - ``det_ready``, setup
     - port STA
     - clk_scan
     - +19.651
     - ``det_ready``
     - ``u_fifo.count_q[2]$_DFF_PN0_``
     - 9
     - 2.767
     - 3.649 / 3.086
     - in 16.000, setup 0.644
     - ``_054385_ maj3_1`` 0.849; ``input5468 buf_4`` 0.363; ``_054386_ xor2_1`` 0.314
   * - ``in_valid, in_first, in_data[*]``, setup
     - port STA
     - clk_scan
     - +20.926
     - ``in_first``
     - ``u_input.capture_first_q$_DFF_PN0_``
     - 5
     - 1.611
     - 3.649 / 3.241
     - in 16.000, setup 0.680
     - ``wire7085 buf_6`` 0.323; ``wire7086 buf_6`` 0.317; ``wire7749 buf_6`` 0.310
   * - ``det_valid, det_record[*]``, hold
     - port STA
     - clk_scan
     - +0.209
     - ``det_record[28]$_DFFE_PP_``
     - ``det_record[28]``
     - 2
     - 0.323
     - 1.158 / 1.221
     - out 0.000
     - ``det_record[28]$_DFFE_PP_ sdfxtp_1`` 0.213; ``output5557 buf_4`` 0.109; ``net to det_record[28]`` 0.001
   * - ``det_ready``, hold
     - port STA
     - clk_scan
     - +0.247
     - ``det_ready``
     - ``ready_q$_DFF_PN0_``
     - 3
     - 0.327
     - 1.221 / 1.306
     - in 0.000, hold -0.055
     - ``input5468 buf_4`` 0.133; ``wire8875 buf_6`` 0.093; ``wire797 buf_16`` 0.086
   * - ``in_valid, in_first, in_data[*]``, hold
     - port STA
     - clk_scan
     - +0.250
     - ``in_data[16]``
     - ``u_input.capture_data_q[16]$_DFF_P_``
     - 2
     - 0.424
     - 1.221 / 1.382
     - in 0.000, hold -0.037
     - ``hold7764 dlygate4sd3_1`` 0.350; ``input5476 buf_4`` 0.060; ``in_data[16] port`` 0.013
