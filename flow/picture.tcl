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

# Supply straps hide the cells at this scale: show cells, pins and signal wires
if {$pattern eq ""} {
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $png_file
  return
}

# Highlighted instances over macros and cells, without wires. Highlights
# exist only in the GUI, so gui::show runs the script in an offscreen one.
gui::show [list apply {{pattern width png_file} {
  select -type Inst -name $pattern -highlight 0
  gui::clear_selections
  save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $png_file
  gui::hide
}} $pattern $width $png_file] false
