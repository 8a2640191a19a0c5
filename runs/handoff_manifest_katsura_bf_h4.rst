.. Written by scripts/handoff_manifest.py from build/katsura_bf_h4/handoff/manifest.rst after checking every file; regenerate it, never edit it.

============================
KATSURA-BF-H4 hand-off views
============================

Written by ``make handoff`` from the routed database of run signoff-q
(``build/katsura_bf_h4/final/katsura_bf_h4.odb``, sha256 ed3b6978ab9b904fc84ebf1ec624bb9d73532e6e584cc464687490fcdb158881).

===============================  =========  ================================================================  ======  =========  ========================================
File                             Bytes      SHA-256                                                           Corner  Run        Commit
===============================  =========  ================================================================  ======  =========  ========================================
katsura_bf_h4.gds                127847446  06bd1d63e52cc635d27bff9143bbad80a840fc8d422409efc540e896399fe0d6  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.lef                128603     820ec542259176df42d052e9c508e0640c7b3845329f2fd34bfe5e7932fce8a9  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.v                  26849507   5df38098cc051336a2ce5c8db76b390daed5ef149f35d69bf77327a5110cd8b6  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.func.sdc           2668716    929b2ecde31a9fae466f20abbb32bfb46ddc823b5edeabffc585824b157e5fdb  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.scan_shift.sdc     2665434    e4d57ca159a87d8a8f6d7017b91dfa4bc322a742bd407eacc9b1adc40f18c73d  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.ss.spef            79917084   5903dea64208e09c3caaa3820cf5e07c03e89ea779a0625e38f9eb2baaee3747  ss      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.tt.spef            79218511   fc537dc4922e4a43f4b599de9b9538b2ebed32406144041d3b1cbc7e2e0385ae  tt      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.ff.spef            78548083   421cfaf23a9c21bbf35c59b489def5a488465ef309c011c87ad0e1e4a6e8bf02  ff      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.func.ss.lib        141249     fc4af2359da87c34a3136310af70e09529077a1f078aaf47aaa33bb1e46c2f93  ss      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.func.tt.lib        141245     8ac1b657cd86b93a39292b9c82e514ac132277e95a4eec15cc1f89d48e8f183c  tt      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.func.ff.lib        141240     0bb431c221bef74c876e2f540ef3ff87665c00d8a95b69b006e78f2306b8c13a  ff      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.scan_shift.ss.lib  140961     df5a3a7dcdd8bff3ea85ec5445e86a32ec88e23abfcaaf691f243078581a420c  ss      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.scan_shift.tt.lib  140958     b7dd3203057204b6092b8a88549e9a204d354850b4c648bb661cdd70c4304243  tt      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf_h4.scan_shift.ff.lib  140959     d9b07dddbc385a6c5f3538f8a82c1e712ffddff094107b80f25cec5b18faa109  ff      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
trunk_plan.rst                   1082       5726002f871b96caffde601f1e953d5e92ddb21a2c7d8238a6f62522c443c043  ss      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
===============================  =========  ================================================================  ======  =========  ========================================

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
