# Layout picture of a level's final database, supply nets hidden: PICTURE_ODB to PICTURE_PNG.
read_db $::env(PICTURE_ODB)
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    error "picture: no image written to $::env(PICTURE_PNG)"
}
