# Placement picture from DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(STAGE_DEF)

# Cells are drawn only in the detailed view. Supply straps, wires and taps would hide them.
save_image -resolution 0.5 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Routing/*} false} \
  -display_option {{Instances/Physical/*} false} \
  $::env(PICTURE)
