# ----------------------------------------------------------------------------
# extract.tcl    Parasitics of a routed DEF in OpenRCX
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set DEF_FILE    $::env(EXTRACT_DEF)
set SPEF_FILE   $::env(EXTRACT_SPEF)

read_technology
read_def $DEF_FILE
set_cut_resistances

define_process_corner -ext_model_index $EXTRACTION_MODEL_INDEX rules
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $SPEF_FILE.date

# write_spef stamps the wall-clock time into the header. The stamp is
# cleared, so that the same layout always gives the same file.
set input  [open $SPEF_FILE.date]
set output [open $SPEF_FILE w]
fconfigure $input  -translation binary
fconfigure $output -translation binary
set head [read $input 4096]
regsub -line {^\*DATE .*$} $head {*DATE ""} head
puts -nonewline $output $head
fcopy $input $output
close $input
close $output
file delete $SPEF_FILE.date
puts "extract: [file tail $DEF_FILE] to [file tail $SPEF_FILE]"
