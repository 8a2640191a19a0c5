.. Written by scripts/handoff_manifest.py from build/katsura_bf/handoff/manifest.rst after checking every file; regenerate it, never edit it.

=========================
KATSURA-BF hand-off views
=========================

Written by ``make handoff`` from the routed database of run signoff-q
(``build/katsura_bf/final/katsura_bf.odb``, sha256 9a99b5d52b8c51188d17720648390d6ca41a0716b7fa951c9042cfc7b3fd5e40).

============================  =========  ================================================================  ======  =========  ========================================
File                          Bytes      SHA-256                                                           Corner  Run        Commit
============================  =========  ================================================================  ======  =========  ========================================
katsura_bf.gds                123746410  3b73db57be023f60cd7efeb9af4a3bd144b0ef42e48bb0e60f21447907a8abf1  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.lef                129324     04dabed04440592a296ee43b07c9423d314bb42028522c053c6fa7644564b90b  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.v                  26040890   36569fd03ed7edf9bbfdfd1c996ecb1b6cd4526219761d84dd49e564f2b630ba  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.func.sdc           2492641    707a30824fedfb47845842aa884663aac1cc10a4691f3189d224278929f6bd78  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.scan_shift.sdc     2489015    ecfe6c98b9c94c4af236b8c6c3c42bc0ed56c2c7568410360491c6c3c0239eb7  all     signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.ss.spef            75559529   d84dddc0f0b63f70dd3564859f4bea962c36b1b4a64d5306689f630ce46e8187  ss      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.tt.spef            74901599   1ca852f51805105013bca2055ad74ebfa5372613a136316ffbecf766b2535d68  tt      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.ff.spef            74295085   3c6d2400230c68cc1886e41ef7a77bdcc944a68c47ac53b24de974558a5d031a  ff      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.func.ss.lib        141248     e1575de488973fc6b22ab8d6c1e9de3bf9de83034f533245ed0570c88804e10a  ss      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.func.tt.lib        141247     b174836f00721d821c04afb12ca44c57170e33223f77965f404dae944b8f03c5  tt      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.func.ff.lib        141245     5b1e64c260e7e0f2eef5f1fb716b76ef266c4a21661792b95a486eed1087892c  ff      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.scan_shift.ss.lib  140956     32218bb2d5b6473e140fcba51c827626619e6a5e5f616ef4c830c17f8003946f  ss      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.scan_shift.tt.lib  140952     e6eb6ccd5b478cfaefac2794c1fc2e6ea7d62771348351bbcccc1e467c1012a0  tt      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
katsura_bf.scan_shift.ff.lib  140953     20f0a1c884fd14d1f09b7415bb66e0e99a4e02d83c1f0589d90f7c6f44712858  ff      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
trunk_plan.rst                6961       b815a4ce4f823f383550fcb9a038d885c3c3535703609d4a5566418ef441ccf9  ss      signoff-q  c7c0b071ec59eb3cf5089049d95aa9e7039b546b
============================  =========  ================================================================  ======  =========  ========================================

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
