# Release 2.0's routed layouts and netlists, from its release run signoff-8 of a21466f
782aa99060f3b8201c1508ddbd47d7d1a7c9f27a442bf8071424c812bf462fc7  build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.def
32b6c2f76e934020530fd5ce402dc3391f2dc0ccda8179994f6c258975b6ac7c  build/sme_part/results/ihp-sg13g2/sme_part/base/6_final.v
f3c442846cb1d78c81a6b5627d7bcf77ff5d47b305ca30355e050a3dfc2333b7  build/sme_top/results/ihp-sg13g2/sme_top/base/6_final.def
f75d8962ecfbe162ab6da88dd27dba91d328d021bace94c667dacb7180606339  build/sme_top/results/ihp-sg13g2/sme_top/base/6_final.v
