.. Written by scripts/handoff_manifest.py from build/handoff/manifest.rst after checking every file; regenerate it, never edit it.

=========================
KATSURA-BF hand-off views
=========================

Written by ``make handoff`` from the routed database of run signoff-e
(``build/final/katsura_bf.odb``, sha256 beded17329d11c14967ca7c7754557366cc89356b72512d466b21c08898776db).

============================  =========  ================================================================  ======  =========  ========================================
File                          Bytes      SHA-256                                                           Corner  Run        Commit
============================  =========  ================================================================  ======  =========  ========================================
katsura_bf.gds                122055534  b411c866c5855a87f2ba0b04368dd1ebd31c46cbb722793b3bd25cfcdf6712c7  all     signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.lef                33677      1a9fb23549b7cf034e65338c0298dec2bfbaaa650476797666d9921758ce05ae  all     signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.v                  25992167   32a9a46e96c4af21a58af03668bd8b8b18312fdd84aaf11c69cc1ff17b0af348  all     signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.func.sdc           59367      5f9a1ff0fcabf0906c6598686608db18d0c01b6c705ec4467d8a719813a0dbc0  all     signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.scan_shift.sdc     63537      ac718336f270d76b57b89b67bafee06fedd3b8208e352ea596662379efbaf0ae  all     signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.ss.spef            73364094   6b8861887ca17ffddd6dd37f1671ef941116dd01e14485b3a0ec335848a364ed  ss      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.tt.spef            72760384   0522ef762a7006ac8f6f9e836d614f34ae8e7e5959bc7f87eceec1b4d43a4e10  tt      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.ff.spef            72200930   fefcc2badc7ff53a0695c0aac2a84cc911011ec5675482e4470122fa9490bace  ff      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.func.ss.lib        141241     58e882864ee18e42d3b716362f813f4441aa67b44191908751c8cbe0941c917e  ss      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.func.tt.lib        141241     f2913f99627206b4c14303d3cd978e03bc6e902c9f4285233456ce3ab1e4557d  tt      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.func.ff.lib        141246     acfb4743a2cc42d6a43ded18359be8406fc8f04b2800628c54f0306705a874c3  ff      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.scan_shift.ss.lib  140955     385a7c55cb53146cc7628ee719137618ef7b9dfb50e7cf0ddabc418b5bfd4279  ss      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.scan_shift.tt.lib  140952     d40802ebb03d03e9d260ab4d99619ee7f792a90fbc94d5b1dc8be8cbfbbcf275  tt      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
katsura_bf.scan_shift.ff.lib  140953     5e3e56e22fef3ba9d15d498abef4e3d77c7cff12512b4f2edaafce6df86d5b12  ff      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
trunk_plan.rst                5429       163073306f4f84f838bdf4df1415b3bc56ff04429f86b42a51d884bec7b5d63b  ss      signoff-e  8de45eafcdddb1f41a75b5de0ac9f1af103c36fa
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
