# Layout picture with the spare cells marked

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Mark every spare in the first highlight colour
select -type Inst -name {spare_.*} -highlight 0
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
