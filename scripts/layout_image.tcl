# writes a picture of a database; run under xvfb-run
read_db $::env(IMAGE_ODB)
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
exit
