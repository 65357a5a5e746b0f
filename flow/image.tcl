# Kamet-PIMC layout picture

# Render the block with KLayout from a DEF, because save_image needs a
# display. Cells, macros and signal pins are drawn; the supply grid is left out.
proc pimc_save_image {def png} {
  write_def $def
  set lefs [list $::pimc(platform)/lef/asap7_tech_1x_201209.lef]
  foreach vt $::pimc(vts) {
    lappend lefs $::pimc(platform)/lef/asap7sc7p5t_28_[pimc_vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $::pimc(macros) {
    lappend lefs $::pimc(platform)/lef/$macro.lef
  }
  set script [file rootname $png].py
  set out [open $script w]
  puts $out "import pya"
  puts $out "options = pya.LoadLayoutOptions()"
  puts $out "config = options.lefdef_config"
  puts $out "config.lef_files = \[[join [lmap lef $lefs {format '%s' $lef}] ,]\]"
  puts $out "config.macro_resolution_mode = 1"
  puts $out "config.produce_special_routing = False"
  puts $out "options.lefdef_config = config"
  puts $out "view = pya.LayoutView()"
  puts $out "view.load_layout('$def', options, True)"
  puts $out "view.set_config('background-color', '#ffffff')"
  puts $out "view.set_config('grid-visible', 'false')"
  puts $out "view.set_config('text-visible', 'false')"
  puts $out "shown = \['OUTLINE', 'M1.PIN', 'M4.OBS', 'M4.PIN', 'M5.PIN'\]"
  puts $out "for layer in view.each_layer():"
  puts $out "    layer.visible = layer.source.split(' ')\[0\] in shown"
  puts $out "view.max_hier()"
  puts $out "view.zoom_fit()"
  puts $out "view.save_image('$png', 1800, 1200)"
  close $out
  exec klayout -zz -r $script
  puts "wrote $png"
}
