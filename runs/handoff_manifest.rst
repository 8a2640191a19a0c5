.. Written by scripts/handoff_manifest.py from build/katsura_bf/handoff/manifest.rst after checking every file; regenerate it, never edit it.

=========================
KATSURA-BF hand-off views
=========================

Written by ``make handoff`` from the routed database of run signoff-s
(``build/katsura_bf/final/katsura_bf.odb``, sha256 f72ff8f49ff27ed76be69042aaa15203e786c060ae70890a19bc906aa9090ece).

============================  =========  ================================================================  ======  =========  ========================================
File                          Bytes      SHA-256                                                           Corner  Run        Commit
============================  =========  ================================================================  ======  =========  ========================================
katsura_bf.gds                122838508  4d4da997e227e279f2d1d71286108b82b55ab3a6f373eba4d27488877f3e8fd0  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.lef                129560     f95aa50844afda4ea73e7837de833b1dcd080f7f88d084df8e74e05b5d0e99f2  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.v                  26015022   1b3f95ef9578a3682b3d34ca2e7a63d1d1a063d4abff00594a9f0f555d35a716  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.func.sdc           2489889    0952327c19dba325547a39831747498815548c46f118937eed7cabff95b026ae  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.scan_shift.sdc     2491743    cde4924d306701404f30d4f7634b1d6ff676a8fe23a3be0a64f01aa1e40e4f8d  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.ss.spef            74234222   28409e576b0ec348fe941e7b23d61cce15fc7cac06d1e10079494bafc99d0408  ss      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.tt.spef            73618870   4db8342601f99e7569ee34235e5c9da6818eacc61c382e9154231aa8959e2d45  tt      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.ff.spef            73048955   4fc504bbd332b186786202295ee6fa6ef5c48ca6f0461a5118391c39abd168b9  ff      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.func.ss.lib        141247     ad135ca3b195c3ecc0d5e5c9da3bdf3010598b32f15d6859dc4e69ce58059f92  ss      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.func.tt.lib        141248     b739e6007794e618a2b3f490da5de7534cb419023095ee94d8afc72e96875ee8  tt      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.func.ff.lib        141249     6b2b164c4134618aae23457cd2f8439dc907567fc5664bfe24690c8a9bef3d13  ff      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.scan_shift.ss.lib  140953     fb8cb852186cdfd67c36ece7d3ee7168a466cf942ed79c58e64c0c7e60cc84b1  ss      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.scan_shift.tt.lib  140952     d01e86a7d2d0a2a4fde558dff4b2cd298c26b51398f55ea68dd0d28576d8c55d  tt      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf.scan_shift.ff.lib  140953     4ab7ba6c673a6ba05dd7a3055746d690734fba0a2142e3229411c598157af404  ff      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
trunk_plan.rst                6906       4b5372cde2ff245751bd0d72cb7b9cd4debe2b53d9bfb96a41aac5448295a41e  ss      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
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
