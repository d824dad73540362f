# Layout picture of a DEF

set kit $::env(KIT)
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)
# microns a pixel
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 3.0}]
save_image -resolution $resolution $::env(IMAGE)
