# Picture of the ECO's corner of a layout, from its DEF, with the touched nets
# highlighted and every other wire hidden

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set file [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $file]] \n] {
  select -type Net -name $name -highlight 0
}
close $file

save_image -area $::env(PICTURE_AREA) -resolution 0.4 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  $::env(PICTURE)
