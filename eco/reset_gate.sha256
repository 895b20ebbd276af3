# Release 2.3's routed top and netlist, as make eco3 builds them on a clean clone of its commit 4ab4cc5
20312849e97d38aeda1789ecc69dd6747edb7b50e8c5cb91fa0df70eafc198ea  build/sme_top/results/ihp-sg13g2/sme_top/eco3/6_final.def
3fcfdf00176526ab8db9e9b1b96731cfa51d4690061848607408bf39d401b978  build/sme_top/results/ihp-sg13g2/sme_top/eco3/6_final.v
