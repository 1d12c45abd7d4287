set routing [expr {[info exists ::env(ROUTING)] ? "true" : "false"}]
read_db $::env(DATABASE)
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Layers/*} visible true
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Shape Types/Routing/*} visible $routing
  gui::set_display_controls {Misc/Instances/Blockages} visible true
  save_image -resolution 1.5 $::env(IMAGE)
" false
