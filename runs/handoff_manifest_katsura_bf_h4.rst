.. Written by scripts/handoff_manifest.py from build/katsura_bf_h4/handoff/manifest.rst after checking every file; regenerate it, never edit it.

============================
KATSURA-BF-H4 hand-off views
============================

Written by ``make handoff`` from the routed database of run signoff-w
(``build/katsura_bf_h4/final/katsura_bf_h4.odb``, sha256 781aebec5a1d7733789817f032f533b048cd2e8303ccf02deb47b6c1aeab52e0).

===============================  =========  ================================================================  ======  =========  ==============================================
File                             Bytes      SHA-256                                                           Corner  Run        Commit
===============================  =========  ================================================================  ======  =========  ==============================================
katsura_bf_h4.gds                127009560  f90885af033b277c0f3cdd5c4dca5b6983d555ea40f7be52d8e73393e59ddda1  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.lef                131189     5cc33546b1749585bc2dfab18e0cd0fe75427379603e11650912198c9afc3b46  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.v                  26885799   7eebbfc27b9bb9589dff6b22bf359004afac9eadf35587468bfe7ea4c4d0a39d  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.func.sdc           2666080    6c5b41fef20e1db52bd88f7b91cc6ccc9437c5e5eb7abab9b3a91d45957358e9  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.scan_shift.sdc     2667750    9ded2e601402264910287026a969ad205804aae0fbf4c8bc0eb97a6906b7b7eb  all     signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.ss.spef            78326517   9d258f5ea4d18928f1d99dab701b66f00e2e596c49e44759afb8cb84c0a6b1f7  ss      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.tt.spef            77687676   122e55cfcbfb90b21b80582667021a70f09fad71904c3dbc9e85edf465ce6286  tt      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.ff.spef            77092310   2ed579edbf00705a8d86695d2e6ea44158074f0b102958dfbf49fa25c15fa10a  ff      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.func.ss.lib        141251     76528e115b64d53844a5b2339dbd2dfb668e5be0f240a9fce970a8fee0dde664  ss      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.func.tt.lib        141250     961596869c58053691cc9f0d7f02ff1bb62cddcd51d79f3ed6e48fac73418c91  tt      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.func.ff.lib        141253     5e7ce3eef8dca2481588cb99689a37eb0b27433f4ef3caf55e7bd08a312618e1  ff      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.scan_shift.ss.lib  140960     b0eb804a84b074ca1e0d457e813c71dbc4efe503b965a098148cef8d3b9556b7  ss      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.scan_shift.tt.lib  140959     addad5252110a6312c0550e9d574acac536fe5d9aba0ba90815da816a17e71c8  tt      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
katsura_bf_h4.scan_shift.ff.lib  140961     3e964136718c2d8c95b5dc1fbf75d4a138c0646ffe9872fecfd022cf4f424cb3  ff      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
trunk_plan.rst                   1082       2cd7087819846867401dad2a2d53d5d2867326a88291e51b5226325959a6b35b  ss      signoff-w  ee3c5578cf114ad36a2407fd5af148820692102c-dirty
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
