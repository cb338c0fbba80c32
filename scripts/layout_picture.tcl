# The README's layout picture: the whole die of a final database, 640 pixels wide, supply nets hidden.
# Run in OpenROAD's GUI without a display:
#   QT_QPA_PLATFORM=offscreen DB=build/jorhat_fre/final.odb OUT=doc/images/layout.png \
#     openroad -no_init -gui -exit scripts/layout_picture.tcl
foreach name {DB OUT} {
  if {![info exists ::env($name)]} {
    puts "layout picture: FAIL: $name not set"
    exit 1
  }
}
read_db [file normalize $::env(DB)]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls Nets/Power visible false
gui::set_display_controls Nets/Ground visible false
file delete -force $::env(OUT)
save_image -area $area -width 640 [file normalize $::env(OUT)]
if {![file exists $::env(OUT)]} {
  puts "layout picture: FAIL: no $::env(OUT) written"
  exit 1
}
puts "layout picture: $::env(OUT)"
