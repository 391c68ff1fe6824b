# The spliced DEF becomes the routed database that the flow's finishing steps read.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(MECO_DEF)
write_db $::env(MECO_ODB)
