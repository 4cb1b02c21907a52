# Layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Draw cells, macros, pins and blockages without the power grid
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
