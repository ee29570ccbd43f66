Release 1.2's metal-only ECO
============================

These files made release 1.2 (commit 9714fcd) as a metal-only ECO on release
1.1's routed database: the AES3 word clock taken inverted, and the first edge
after a source change writing no frame (run record "Release 1.2 ECO").
Release 2.0 took the same change into the RTL, so no later layout needs them.
They are kept as they were, outside ``make`` and CI, and they run only from a
checkout of commit 9714fcd, through that commit's Makefile targets
``eco-source`` to ``eco-views`` and ``signoff-eco``.

At that commit ``aes_lrclk_polarity.patch``, the Tcl scripts and this folder's
other files stand at these paths:

=============================  ====================================
File here                      Path at commit 9714fcd
=============================  ====================================
aes_lrclk_polarity.patch       eco/aes_lrclk_polarity.patch
aes_lrclk_polarity.tcl         eco/aes_lrclk_polarity.tcl
global_overflow.tcl            eco/global_overflow.tcl
paths.tcl                      eco/paths.tcl
picture.tcl                    eco/picture.tcl
route_held.tcl                 eco/route_held.tcl
eco_design.py                  scripts/eco_design.py
eco_paths.py                   scripts/eco_paths.py
splice_def_nets.py             scripts/splice_def_nets.py
asrc_aes_polarity.toml         signoff/asrc_aes_polarity.toml
=============================  ====================================
