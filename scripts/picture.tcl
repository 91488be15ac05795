# Layout picture from DEF
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(STAGE_DEF)

# A placement shows its cells, which only the detailed view draws, with supply straps,
# wires and taps hidden. A routed layout shows its signal wires over the cells instead.
set options [list {{Misc/Instances/Names} false} {{Nets/Power} false} {{Nets/Ground} false} \
  {{Instances/Physical/*} false}]
if {[info exists ::env(ROUTED)]} {
  lappend options {{Misc/Detailed view} false}
  set resolution 0.8
} else {
  lappend options {{Misc/Detailed view} true} {{Shape Types/Routing/*} false}
  set resolution 0.5
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
save_image -resolution $resolution {*}$display $::env(PICTURE)
