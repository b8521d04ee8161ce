# Picture of a layout from its DEF, for the documents (run in openroad with
# QT_QPA_PLATFORM=offscreen). LEFS lists the macros' abstracts.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(DEF)

# Supply wires would hide the cells
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
