# Picture of a layout from its DEF: cells, pins and the upper grid
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}]
save_image -width $width -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Instances/Physical/* false} $::env(IMAGE_PNG)

# a closer view of one part, where the whole is too long to read
if {[info exists ::env(IMAGE_DETAIL)] && $::env(IMAGE_DETAIL) ne ""} {
  save_image -area $::env(IMAGE_DETAIL) -width $width -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} -display_option {Instances/Physical/* false} \
    [file rootname $::env(IMAGE_PNG)]_detail.png
}
