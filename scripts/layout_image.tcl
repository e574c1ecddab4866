foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply mesh hides the cells and signal wires at this scale, so it is left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
}
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
