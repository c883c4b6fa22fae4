source $::env(SETTINGS)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(INPUT)
save_image -resolution 0.05 $::env(OUTPUT)
