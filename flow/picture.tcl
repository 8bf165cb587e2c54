# ----------------------------------------------------------------------------
# picture.tcl    Layout picture (PNG) from a DEF
# ----------------------------------------------------------------------------

set tech_dir $::env(TECH_DIR)
set def_file $::env(DEF)
set png_file $::env(PNG)
set width    [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 2000}]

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
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $png_file
