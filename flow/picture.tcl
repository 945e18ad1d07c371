# Layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $macro_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# Draw the grid only where asked, since it hides the cells
# Cells narrower than about a pixel are left out of the picture, so the scale
# is set in microns per pixel rather than by the width.
set supply [expr {[info exists ::env(PICTURE_SUPPLY)] ? $::env(PICTURE_SUPPLY) : "false"}]
set signal [expr {[info exists ::env(PICTURE_SIGNAL)] ? $::env(PICTURE_SIGNAL) : "false"}]
save_image -resolution $picture_resolution \
  -display_option [list Nets/Power $supply] -display_option [list Nets/Ground $supply] \
  -display_option [list Nets/Signal $signal] $::env(PICTURE)
puts "flow: wrote $::env(PICTURE)"
