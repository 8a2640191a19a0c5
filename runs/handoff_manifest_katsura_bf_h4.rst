.. Written by scripts/handoff_manifest.py from build/katsura_bf_h4/handoff/manifest.rst after checking every file; regenerate it, never edit it.

============================
KATSURA-BF-H4 hand-off views
============================

Written by ``make handoff`` from the routed database of run signoff-s
(``build/katsura_bf_h4/final/katsura_bf_h4.odb``, sha256 af21007f595307af5542ef9b3d0fbc495d9ef40f03fb58433f27029cf51d9ddb).

===============================  =========  ================================================================  ======  =========  ========================================
File                             Bytes      SHA-256                                                           Corner  Run        Commit
===============================  =========  ================================================================  ======  =========  ========================================
katsura_bf_h4.gds                127906816  c26c862ab206f30e2002014918ede3f0ea4f28caafcd5143c967a708e608f332  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.lef                131448     350375a93ab0cab6d51b76c88aeb2218047930b11204cea7f559f8098f98d6dc  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.v                  26910995   06acd4f603174ae20b82786c86e6ee4f40129bd35e75e4deed4e140f0490c8d5  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.func.sdc           2670560    ed5c6ad8c1e867718078f1d0e2577b6f8ad0706da0a922870f8db231c344ac1b  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.scan_shift.sdc     2667466    9c7c1e39890b5f3d6149fe2fa04ab4e8c75fc57ea602a367519ca90e1ce187c9  all     signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.ss.spef            79640514   64c4680ade544fd5f7dc6b219250c261c11f5a2322e48b6ed1f0ccd2ae2273f3  ss      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.tt.spef            78956191   fa04db0ddadef03a27efb52896cae41514d3cdeb0be80c872a96dbe3a4365fac  tt      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.ff.spef            78335133   1801f968d0b36691736e70fc7d28ba4832c22a8a23b67252c049f63afe31ec42  ff      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.func.ss.lib        141249     ff8efa15b32a1bf47aee8e5071928b25beaa5b12fe7eef860d4ffd719a803727  ss      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.func.tt.lib        141237     cc1686afab0cb724e8197e308f53732c52176de40bf56ebe1ffb5fa078bc284b  tt      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.func.ff.lib        141255     6065071420c984b8a7332a606d4bdf14b722b065c4aa5f87d43006918fa4dc6f  ff      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.scan_shift.ss.lib  140963     d91f0a5e507b429aba239f1a199e7b4c26c8bfa4ff3a22379b9417cf2c43f576  ss      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.scan_shift.tt.lib  140960     b416a3c938116fb3140a6816b24010062029d8623e67d7d4b4ef495a99757ee0  tt      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
katsura_bf_h4.scan_shift.ff.lib  140961     fc8282bf871b13ceb5f9509779c551c006d5849b7623f0e3d637afe01cf966d6  ff      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
trunk_plan.rst                   1082       74c15b160412a8ae24c52fabcde7779eade8fab88e6161ba5ce0f8b81a700e83  ss      signoff-s  0987baa7cf429d479cb17e91fc84327eae88785e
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
