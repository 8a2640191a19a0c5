.. Written by scripts/handoff_manifest.py from build/handoff/manifest.rst after checking every file; regenerate it, never edit it.

=========================
KATSURA-BF hand-off views
=========================

Written by ``make handoff`` from the routed database of run signoff-f
(``build/final/katsura_bf.odb``, sha256 ef192edcc325293523094a2271d227217bdbd54e1da9eeb614d1cae835ed3069).

============================  =========  ================================================================  ======  =========  ========================================
File                          Bytes      SHA-256                                                           Corner  Run        Commit
============================  =========  ================================================================  ======  =========  ========================================
katsura_bf.gds                122408188  929f10566c61a6a05880000325102288d62ccdf255e838f276a3e36881dbf80e  all     signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.lef                130895     e738f1d031113875a517dde50718f8e8a211bf3c9147bc6e757b2c41cef7780c  all     signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.v                  26018911   a50bdcfa919f7513cae643fd85fe783a73a2ac0c693c7092427e437d8c2082ea  all     signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.func.sdc           60491      017297366436ac62520bf556d27cc1f6fc347c8cca3851cb71ec2bb9b081b9d7  all     signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.scan_shift.sdc     62841      0b7eebe06190894157dd4df5d5295d1ed708c16f7de784e447c326a5df9a4698  all     signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.ss.spef            73868413   80d8e5b2a4668cd4cacef4c03686908808c7e7a53ee17ba0d2f9fc3ff59237e1  ss      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.tt.spef            73242145   ce7658f17194f92c776204921f32957788248efc723d34f28626648b53e40685  tt      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.ff.spef            72688013   8e1ed12a239a54404c508b4fc7815ad0aa5187a2b4ebf74e27c38e022433cc7a  ff      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.func.ss.lib        141248     ee3631761bd73753a77e91c4159c1499bcc8a9f60f495c2071f6896708556459  ss      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.func.tt.lib        141248     0ff8c2018f991033df002d303f9540ec3e88276f64aa4b0c1a0a330c6cc4f166  tt      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.func.ff.lib        141249     421b22754ec325cd01b65f37c021f1cf3261846917cec2f0a652fb18c289b487  ff      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.scan_shift.ss.lib  140953     a30b2366d34aab0570d080c90e265d55f11acf447e1f356ceea6e1a5a2a97e0f  ss      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.scan_shift.tt.lib  140952     d9aab6988bc650e546cf8138695b0dd5626a3dce155daa3695b6d97f18d5c8e7  tt      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
katsura_bf.scan_shift.ff.lib  140953     503f8220979995a7a6eba83adea43badb42f5e7a52de036e1827f2d271db2c4b  ff      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
trunk_plan.rst                5442       a5c537dab8efc97505ac51d0676626f070b1b82e5dfe0006f6ea349e102ca184  ss      signoff-f  7377aac3f30c63d3227f9240154dce352c962676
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
