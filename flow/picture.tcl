# Layout picture of a DEF

set kit $::env(KIT)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)
save_image -resolution 3.0 $::env(IMAGE)
