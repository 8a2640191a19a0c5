.. Written by scripts/handoff_manifest.py from build/katsura_bf_h4/handoff/manifest.rst after checking every file; regenerate it, never edit it.

============================
KATSURA-BF-H4 hand-off views
============================

Written by ``make handoff`` from the routed database of run signoff-g
(``build/katsura_bf_h4/final/katsura_bf_h4.odb``, sha256 5fa38af9072dc3b8ea7784a2aa70b80c0f83f03e527d48052fa8db781c9d6c99).

===============================  =========  ================================================================  ======  =========  ==============================================
File                             Bytes      SHA-256                                                           Corner  Run        Commit
===============================  =========  ================================================================  ======  =========  ==============================================
katsura_bf_h4.gds                126825478  5d749660e887d726c5df63002a531d10085a818964e16004cad8ffd0ced52def  all     signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.lef                131355     660f13d17e1a0b33876f23f7743d29df74bd9d920cd94aa589a772b47581d054  all     signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.v                  26886018   959e0e6e4a5b8f8ffb1c487d3bd31d27e23fb3cf910a05274925a4d26a9a5213  all     signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.func.sdc           59234      8a206727b4beb26d3946d424fc1a9e6e0c9504486b16a46fe4f532b9683b29ff  all     signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.scan_shift.sdc     62148      43c15d0fdc4d631f5d44b359988880c4bf9d91317b292b84faaec896bee6537d  all     signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.ss.spef            78576272   9cc3a123ea564a63f6d71427b80661efe2e9f5c82a82fd82761410efbf8f49f9  ss      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.tt.spef            77883396   b3733820fc2a5300b1c23c493f6d516c075a7bdee7706a2bdcca3fcc21269045  tt      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.ff.spef            77254260   5cb794a5f4196b3bbcc7bd098dd9250debfc228f87666d766c2c2c3883c34e88  ff      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.func.ss.lib        141250     8df9dfe987e4ec56bfdf9e11050122a611998265c82704276208d366614b2f42  ss      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.func.tt.lib        141252     a60df0b8cd543b234282a09a9bb83f2c5daf2207b681546f884d2a51bbf7de32  tt      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.func.ff.lib        141252     c8b7b9d7aa9cc9d997cfe82e6dac997dacae96de7df0236ed2b280e0bc0717d4  ff      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.scan_shift.ss.lib  140963     b7edf55dc64012fa5e8f2054ac84927ab4082290878746c5c5f79dd1ebe49bb0  ss      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.scan_shift.tt.lib  140958     f69b1ee32ce59e251dbb840d1fa1641c513df1dde778245b4f41cd5df89cfadb  tt      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
katsura_bf_h4.scan_shift.ff.lib  140959     a77b6f7ff6bce50cf7261027e379a6d0d221810124fb097b7baecd6f8102e1fb  ff      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
trunk_plan.rst                   1082       d4b9fe36f99ebcd0b83ed109fbf4a6a00f60c196f86e0c48b8fb27604c07540a  ss      signoff-g  e27da6631cc86b2bcaf7e315e8d176337c2ae2cc-dirty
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
