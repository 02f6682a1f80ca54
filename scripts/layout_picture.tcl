# ============================================================================
# layout_picture.tcl : PNG picture of a routed database
# ============================================================================

# PICTURE_ODB and PICTURE_OUT name the database and the picture.
read_db $::env(PICTURE_ODB)
save_image -width 1800 $::env(PICTURE_OUT)
if {![file exists $::env(PICTURE_OUT)] || [file size $::env(PICTURE_OUT)] == 0} {
    error "layout_picture: no picture written to $::env(PICTURE_OUT)"
}
puts "layout_picture: $::env(PICTURE_OUT)"
