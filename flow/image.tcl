# LAYOUT PICTURE
# openroad with QT_QPA_PLATFORM=offscreen; IMAGE_DEF in, IMAGE_FILE out.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(IMAGE_DEF)
save_image -resolution 0.1 $::env(IMAGE_FILE)
