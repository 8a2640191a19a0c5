.. Written by scripts/handoff_manifest.py from build/katsura_bf/handoff/manifest.rst after checking every file; regenerate it, never edit it.

=========================
KATSURA-BF hand-off views
=========================

Written by ``make handoff`` from the routed database of run signoff-v
(``build/katsura_bf/final/katsura_bf.odb``, sha256 6c4e3fe849cd149b7f8576ad8716fe6656abc84969b83fab6a6ee8c8687e787d).

============================  =========  ================================================================  ======  =========  ==============================================
File                          Bytes      SHA-256                                                           Corner  Run        Commit
============================  =========  ================================================================  ======  =========  ==============================================
katsura_bf.gds                122928166  0b0e51fa6cf5c4c7c7aea2f93ff591c21750c8301ac1b12ac3fe43680e09896b  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.lef                131684     bb0a5568894c34f3bdc8e8c4d053dd70045ec549a1c76d328b7ed850a0c3d9dd  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.v                  25996810   851e54de66c7c4f0403568436912300aed59f52a4266dd8160735a603fabd2a6  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.func.sdc           2491805    3ea5bc388ce8dadbc3eeacd771df7a57b11afe40a64db19c1369c6ee118748de  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.scan_shift.sdc     2494275    59c61e5478ad1c111b3ff9e5277c97f16bad18fbd080986b9418e650bbd5bdcd  all     signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.ss.spef            74515605   d306a0ba9044ca0cad1f536359af559885a5f32016930c6cce917a0136dd1e94  ss      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.tt.spef            73880352   e3c1e5ade7ea615ae09fcc548a61ffed0ba750095e0e5a3974c1600649f32e1c  tt      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.ff.spef            73294245   4ac34670aff5adc0ba91d2561134c855dea83f5ff950e685af66a8a7ef2abab7  ff      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.func.ss.lib        141246     d226bee8b624ee89892f48b416f2a50730b232b520cb38c8e4fb7751d5e6bcbe  ss      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.func.tt.lib        141248     289bf386586e60a8b8cf53faa87c6551b821bebb7c79f1bb6021982d96261937  tt      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.func.ff.lib        141249     0d5323f174ba13171ed9386defde3747e9c9bee8f59ec3b97f8a84a7355c69a5  ff      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.scan_shift.ss.lib  140955     e64eb1c5c9cea87cfbe15f8e13959d0dae69c310bd465237c41c3a8a896800a9  ss      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.scan_shift.tt.lib  140952     9af439f659453ee3d98fd9191f2c7e39d8a93337f010a062153cfa28d5be3554  tt      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
katsura_bf.scan_shift.ff.lib  140953     bb4abb0187179dea2fe83bb85512f872c32eaa25c97bdbfee6854ac7dab6db13  ff      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
trunk_plan.rst                6906       84d88161f4b498c82615dd88f65299cbe158c3190830719f2d38de73bcb110ea  ss      signoff-v  dfae4755a3f527685dc5220573ef73ac15d3c20b-dirty
============================  =========  ================================================================  ======  =========  ==============================================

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
