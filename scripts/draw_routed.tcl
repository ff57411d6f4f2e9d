# Routed layout picture of a database

read_db $::env(BINNER_ODB)

# Hide the supply nets, so that the signal routing and the cells show
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::fit
}
append view "\nsave_image -resolution $::env(BINNER_RESOLUTION) $::env(BINNER_PNG)"
gui::show $view false
