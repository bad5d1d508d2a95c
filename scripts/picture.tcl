# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw the whole die
puts "picture: writing $::env(PICTURE_IMAGE)"
save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_IMAGE)
