.. Written by scripts/handoff_manifest.py from build/katsura_bf/handoff/manifest.rst after checking every file; regenerate it, never edit it.

=========================
KATSURA-BF hand-off views
=========================

Written by ``make handoff`` from the routed database of run signoff-i
(``build/katsura_bf/final/katsura_bf.odb``, sha256 8768cf80de36da7e2cefda6543e3b5fc3510514223de621b84d3667c287ed865).

============================  =========  ================================================================  ======  =========  ========================================
File                          Bytes      SHA-256                                                           Corner  Run        Commit
============================  =========  ================================================================  ======  =========  ========================================
katsura_bf.gds                122244166  a0a37d71dbc30f75403a056d117a624cb4b2619f8a90b9e735561db59cd29893  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.lef                130410     cdca63239ec84aaeee6ed10c39ed4be51559d3477f8b351f97d3cb0055dcfa42  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.v                  25976838   5bb19631c26cf2fc5f73384e6add959562bfd2d34b2fde9e6c9c873468c9e1b2  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.func.sdc           59223      1a0988773ab56d35107855855c243573f1363b3bd7019ad61e30f1ae8f5caa9a  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.scan_shift.sdc     64581      d4e24ebbbd02fe7629e88819f0168696b87c176ed79b70a857328a128de3e24c  all     signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.ss.spef            73622433   984399b0231279127d8efa435e8dd64cd5df044ce64ed5d82db74be1dbe94f07  ss      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.tt.spef            73008693   a648c5f73c190c566e496c30f30c6deee7e403daf7c54dd6d3218cf18ed2656f  tt      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.ff.spef            72441506   5b1943320dfd31e00339a66982ed9d4d2abd0da12d0324ba8ed1e217aa32d398  ff      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.func.ss.lib        141244     a591410f7d4ab417037ba6846df9060643763683f27b6e54285608d6b135a93c  ss      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.func.tt.lib        141238     cbefdaaa048dba3cc5c18e0344942249d47c912b0bfb1ff4a6b5507b15041bb9  tt      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.func.ff.lib        141245     d1a20be9e1ae01cc24842be5359311064b66a9a274f59fc7ca7ccbc365c74f86  ff      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.scan_shift.ss.lib  140954     c6fd756587b94029fb3577a2be02d0eeb35889e37d85cf60d73e49d8f41d9e0a  ss      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.scan_shift.tt.lib  140952     b3cf341fa274bea00721c54002926938ca42400c2ddfada1d23fba992dff1cc1  tt      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
katsura_bf.scan_shift.ff.lib  140953     b8bcea49841edd11832fe4092823b4e0dfe4cf8e1bb79519e35335c74fbeea08  ff      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
trunk_plan.rst                6831       0cb56ae98c559a6e9fb95d7343cd8db8ca0e9661c367a9e1e1e29a00fad8ea95  ss      signoff-i  0a3ab5f915591f71803bf5acc1e4551d7cbdad48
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
