# Release 2.1's routed top and netlist, from its release run signoff-9 of 57b9d4d
143521f0de121687d041aa11cf53085669bf62956549a368794861b6f2f68119  build/sme_top/results/ihp-sg13g2/sme_top/eco/6_final.def
912e1618983bfdb58eef8f8f21d7fc7ea2290e5c8d45297473261d992908da79  build/sme_top/results/ihp-sg13g2/sme_top/eco/6_final.v
