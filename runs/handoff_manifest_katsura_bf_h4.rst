.. Written by scripts/handoff_manifest.py from build/katsura_bf_h4/handoff/manifest.rst after checking every file; regenerate it, never edit it.

============================
KATSURA-BF-H4 hand-off views
============================

Written by ``make handoff`` from the routed database of run signoff-v
(``build/katsura_bf_h4/final/katsura_bf_h4.odb``, sha256 328571d2963a127c6d951a52e9cfc808505d1578596b194700033bc1cf253e26).

===============================  =========  ================================================================  ======  =========  ==============================================
File                             Bytes      SHA-256                                                           Corner  Run        Commit
===============================  =========  ================================================================  ======  =========  ==============================================
katsura_bf_h4.gds                126901008  54efe24fb0da3ef8a257816ff4c5efb538c74f8590fbd8af4e75e9ceed88940f  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.lef                128044     42a3f768cf7db902791610402f598155118d98aab43e00730d5be766155edeb9  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.v                  26863491   c238ebda0e236c47d36c6b5f14bcccaedc049cac2536eafce1482b12eea343e4  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.func.sdc           2666872    eaca8b36a5b07437117daf448231a37508765321a53f4bd34f6ccb9941aa7c10  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.scan_shift.sdc     2668606    0002345a527ec321c6921397ceb66c2227931c7d4027298ba926d4518274ba9e  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.ss.spef            78205651   804da5496c78e448080dc5b5039c06ae627519df39cabf4bcd1d6020cd300b60  ss      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.tt.spef            77552562   9fe7a28af87eb0969a7d0440e67c78453b98e358334b4562c3be94e5e2719bb5  tt      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.ff.spef            76950130   557cdd206a7734d5ebd77e0825799b1163c5f3ecdc68625ab949093828ad3556  ff      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.func.ss.lib        141253     afaee77ad94215efac2083f7ed983c86a5432ccfde58921a14fdd5f475368084  ss      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.func.tt.lib        141251     5bfff1b8244decc06022c7be2351d93c2c93dc4701d7539fb953371b4dff90dc  tt      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.func.ff.lib        141255     8d64d3b0c918240225939706397ff804eb2744894975ed415011faac3f9d6844  ff      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.scan_shift.ss.lib  140961     610f14011f333f320be036a4c0540913e5fadd8fdab8775b0e2058844af5d56f  ss      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.scan_shift.tt.lib  140959     98a5778e17db151a46b7d45f242434c8ad70768644c05fae37fad289a0e84b49  tt      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf_h4.scan_shift.ff.lib  140960     81de627e0ae2cbb570534e7c6aec77b2da1b06ff723e7cfdfd438bb89217fefb  ff      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
trunk_plan.rst                   1082       0e19cdb13ddf0550f7128226a6edbfb27f8d8696971b83629af9fc58232e8f11  ss      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
===============================  =========  ================================================================  ======  =========  ==============================================

Notes
=====

- ss is sky130_fd_sc_hd ss_100C_1v60 with the max calibre extraction rules.
- tt is tt_025C_1v80 with the nominal calibre rules.
- ff is ff_n40C_1v95 with the min calibre rules.
- The SRAM macros have only a typical Liberty view, which every corner uses, so every figure on a path through an SRAM pin is an estimate.
- The timing models and the SDC files carry no driving cell on the inputs and no load on the outputs, so that no arc counts them, and the chip's own drivers and loads take their place. Otherwise the SDC files are the block's sign-off constraints, with each port delay counted from the clock pin of the register that was nearest the mean arrival at ss.
- write_timing_model leaves out the derates and the clock uncertainty, which the chip applies itself.
- An output's capacitance in the models stands for the block's own net up to the pin, which the clock-to-output tables count in their load.
- scan_en and scan_mode are held by case analysis in both modes, so no model has an arc on them.
