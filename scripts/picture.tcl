# ===========================================================================
# picture.tcl  Layout picture of a placed or routed block
# ===========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Supply nets hidden, so that the cells show between the straps. Below
# about 730 pixels the viewer draws no standard cells at all.
save_image -width 740 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
