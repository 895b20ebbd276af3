# Release 2.2's routed top and netlist, as make eco2 builds them on a clean clone of its commit 464b79d
99a941a4a63322a284ff9f3e13ef0cfd33b646397d959b03831f4f42f39bdd32  build/sme_top/results/ihp-sg13g2/sme_top/eco2/6_final.def
8ab484e36f064251d5ae7991a1bd14ad2a0de327d386c2c6d3c3056d9b770eee  build/sme_top/results/ihp-sg13g2/sme_top/eco2/6_final.v
