# ----------------------------------------------------------------------------
# picture.tcl    Layout picture (PNG) from a DEF
# ----------------------------------------------------------------------------

set tech_dir $::env(TECH_DIR)
set def_file $::env(DEF)
set png_file $::env(PNG)
set width    [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]
set pattern  [expr {[info exists ::env(HIGHLIGHT)] ? $::env(HIGHLIGHT) : ""}]

# Technology LEF first: the one file that defines the routing layers
set others {}
foreach file [lsort [glob $tech_dir/*.lef]] {
  set handle [open $file]
  set head [read $handle 200000]
  close $handle
  if {[regexp -line {^LAYER\s+M1\s*$} $head]} {
    read_lef $file
  } else {
    lappend others $file
  }
}
foreach file $others {
  read_lef $file
}
read_def $def_file

# Supply straps hide the cells at this scale: show cells, pins and signal
# wires. Highlights exist only in the GUI, so gui::show runs that picture in
# an offscreen one, in red over macros and cells, without wires, fill or taps.
if {$pattern eq ""} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $png_file
} else {
  gui::show [list apply {{pattern width png_file} {
    select -type Inst -name $pattern -highlight 4
    gui::clear_selections
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $width $png_file
    gui::hide
  }} $pattern $width $png_file] false
}
