# Picture of a placed DEF, without the power grid

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PGD_DEF)

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1000}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PGD_IMAGE)
