source flow/settings.tcl

# The picture is drawn from the DEF, since the database of the router is not readable here.
# Supply nets and the upper mesh are left out so that the cells and macros show.
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 3000}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} $::env(PICTURE)
