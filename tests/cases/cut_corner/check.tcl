# ----------------------------------------------------------------------------
# check.tcl  Router check of one held wire in a cut
# ----------------------------------------------------------------------------

# A held M2 wire ends 5 nm short of a routed wire's corner, one track lower
# (corner spacing 20 nm). Written as the cut writes it (exact.def), the
# router must flag the corner; without a shape type (lengthened.def) it
# lengthens the held box by half its width and flags nothing, which is why
# eco/crop_def.py gives every held rectangle a shape type.
read_lef $::env(CUT_CORNER_TECH_LEF)
read_def $::env(CUT_CORNER_DEF)
foreach {layer pitch} {M1 0.036 M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.08 M9 0.08} {
  make_tracks $layer -x_offset 0 -x_pitch $pitch -y_offset 0 -y_pitch $pitch
}
drt::check_drc -output_file $::env(CUT_CORNER_REPORT)
set handle [open $::env(CUT_CORNER_REPORT)]
set markers [regexp -all -line {^violation type: Corner Spacing} [read $handle]]
close $handle
puts "cut_corner: [file tail $::env(CUT_CORNER_DEF)] $markers corner-spacing markers"
