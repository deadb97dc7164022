# Picture of the signal wires of a routed database, for the records in runs/.
# WIRES_DATABASE names the database and WIRES_PICTURE the PNG to write. The supply nets, the cells' pins
# and the grid's layers above M7 (M8, M9 and their vias) are hidden, so that the signal layers show.
if {![info exists ::env(WIRES_DATABASE)] || ![file isfile $::env(WIRES_DATABASE)]} {
  puts "wires picture: no database in WIRES_DATABASE"
  exit 1
}
if {![info exists ::env(WIRES_PICTURE)]} {
  puts "wires picture: WIRES_PICTURE names no file"
  exit 1
}
read_db $::env(WIRES_DATABASE)
set ::picture $::env(WIRES_PICTURE)
file delete $::picture
gui::show "source scripts/wires_picture_show.tcl" false
if {![file isfile $::picture]} {
  puts "wires picture: $::picture was not written"
  exit 1
}
puts "wires picture: $::picture"
