# LAYOUT PICTURE
# A small picture of a level's final DEF, for the runs record and the
# README. Runs in openroad with QT_QPA_PLATFORM=offscreen.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) $::env(IMAGE)
