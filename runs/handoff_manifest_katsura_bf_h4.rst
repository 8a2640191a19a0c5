.. Written by scripts/handoff_manifest.py from build/katsura_bf_h4/handoff/manifest.rst after checking every file; regenerate it, never edit it.

============================
KATSURA-BF-H4 hand-off views
============================

Written by ``make handoff`` from the routed database of run signoff-i
(``build/katsura_bf_h4/final/katsura_bf_h4.odb``, sha256 3bc39948ae249beec7944a9ffde397cfc6d0510ef43b4e4d876a70e6013aa037).

===============================  =========  ================================================================  ======  =========  ========================================
File                             Bytes      SHA-256                                                           Corner  Run        Commit
===============================  =========  ================================================================  ======  =========  ========================================
katsura_bf_h4.gds                126330276  b7a6cba8f1aafcb43b0973c96e35ac6871d13fd481d0a0ef710117c0e0ddfa9d  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.lef                130128     d7444a4b5ed84540bbb4a23348f2230e70496736e8213b891df5b1f14e17644e  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.v                  26822785   8d2da04e090d9c9e1e5af49d1056bde9285b97a21e349eb8891595ce296c59f0  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.func.sdc           54810      68d5a3e0da5616a34e6b9a55f33f788c8c5e5c2ff64ad692bbf7a8577648dbf7  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.scan_shift.sdc     59364      e71035fce42e1cd359e782495c596830d9b06f7e102bab5f53e5970c2b06e6b1  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.ss.spef            77548560   88e026c54bde806c25ba45ad3524b6e170dd06c7cbf0c6194d895b3f54e7f6a9  ss      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.tt.spef            76914389   0dc5140fae6ade3db0772bdb684f07d173c6520f327e3881e5f23b33021dba3f  tt      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.ff.spef            76337189   4780efac29a36b767a727af40a01b13aacfe251030743ea5458f1861d57d2dca  ff      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.func.ss.lib        141251     eebd5493fa5e0960a39b24dc0c9dc8b41671d51c36c8f8310abd4f5c4f4acca1  ss      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.func.tt.lib        141251     0e9bd4c31375e79fb5bca0bed1ab00ec77125e53b1257612a230c164bef91270  tt      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.func.ff.lib        141250     08a736874201f6f29e9382d655ae8fd755238c2f3abd7835527b5cb1c648b3f7  ff      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.scan_shift.ss.lib  140961     7403fe41c9d9fca3bb4851158c4a01a1ffdaaf0beab77d929938c7d60b80a0cf  ss      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.scan_shift.tt.lib  140959     09d1925943d4f5f23996440a749dd2be06a8554299b872c30966fccce1fc51d5  tt      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf_h4.scan_shift.ff.lib  140961     1cf6f242bd2eb17ec72df6be8f009b0d89cfe33876963d7eaffdd935b4d4ccbe  ff      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
trunk_plan.rst                   1082       12bbf2880dd43e1697ae5623078ba8cad1d55627e446546df0723247bc191dea  ss      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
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
