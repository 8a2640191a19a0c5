.. Written by scripts/handoff_manifest.py from build/katsura_bf/handoff/manifest.rst after checking every file; regenerate it, never edit it.

=========================
KATSURA-BF hand-off views
=========================

Written by ``make handoff`` from the routed database of run signoff-w
(``build/katsura_bf/final/katsura_bf.odb``, sha256 d60ed4d10d324eebd3cbb144a6c325cf6594752711f14547d5738ac0a7aca290).

============================  =========  ================================================================  ======  =========  ==============================================
File                          Bytes      SHA-256                                                           Corner  Run        Commit
============================  =========  ================================================================  ======  =========  ==============================================
katsura_bf.gds                123317412  e07a64707ac2ab7c0cbbd7e179749fcbbbe516e520f5b0a9dabe97971a11434b  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.lef                131497     e67e50dbe889a67a2d264c52d97551f2f72be31552370a876a38aaba463885cb  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.v                  26009961   b1c379ca0ccac445a00f6bb887785e4a7aab750b4bad8042d6efb4d9916bfd92  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.func.sdc           2490541    c40f0a6d6752ae6666cf0d55842f37d4e653cfb77ba6b59051126fc42afc6db4  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.scan_shift.sdc     2495855    681f29cde3c7c3bac8ada77427030bd445d70cdb6e94bba6406fb384108e6afd  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.ss.spef            74900617   656a3babd040606e988c050d782cbd9ca1fa14d617f6359f1f9c60548051ce78  ss      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.tt.spef            74268126   7666e9900bfae003fbd18024217e87d942fa5aa4197d251427e66d4c4410ebd4  tt      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.ff.spef            73675329   18b70817eca133b0de5d7fca78ffe9b7fddef48a3de3b788eccd9420721ec386  ff      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.func.ss.lib        141244     b0d797e3e76b042c078bd02278fb69c3e868000a1c0d5c265511444cbc6effd5  ss      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.func.tt.lib        141237     9a7f364d0624fa7b8147715aba88e28dc420874208819cccb41f278ea4073658  tt      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.func.ff.lib        141249     cbf7dc259d31cbcee393c934a67c242bde92dd6582e8c319a712788c32a5601e  ff      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.scan_shift.ss.lib  140955     a767e5062ab54cf9a2aaed8ad276d2d532b30a7123ebaaf9d2d55c5f79809aec  ss      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.scan_shift.tt.lib  140953     2e15e5679d1e0d350891e0185475827619b600faebac18685fa4fa23826f957d  tt      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf.scan_shift.ff.lib  140955     014c752b64309d1f8afb1ae6b45a5560480e20196e435bcbd5b5ccf172415c02  ff      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
trunk_plan.rst                6906       da805b8685b063c0b391bd25aa03a16e547af82cef4742a7996f20597145d1f2  ss      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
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
