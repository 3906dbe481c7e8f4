# REFERENCE SYNTHESIS
# ARGUMENTS: record|like CHOICES OUT_DIR TOP SDC SOURCE...
# The frozen synthesis script (tools/synth.tcl) as it stands, with its synthesize step
# either followed by report_choices into CHOICES (record) or told to build like the run
# that wrote CHOICES (like). A late change's reference netlist is built like release
# 1.2's synthesis, so that its operators, the CRC trees among them, keep their forms and
# the equivalence check can pair them with the layout's.
lassign $argv mode choices
set argv [lrange $argv 2 end]
set step "\nsynthesize -stages \$out_dir/hints\n"
switch -- $mode {
  record { set new "\nsynthesize -stages \$out_dir/hints\nreport_choices > [list $choices]\n" }
  like { set new "\nsynthesize -stages \$out_dir/hints -like [list $choices]\n" }
  default { error "synth_reference: mode is record or like, not $mode" }
}
set f [open tools/synth.tcl]
set text [read $f]
close $f
if {[string first $step $text] < 0 || [string first $step $text] != [string last $step $text]} {
  error "synth_reference: tools/synth.tcl has no single synthesize step to change"
}
set text [string map [list $step $new] $text]
eval $text
