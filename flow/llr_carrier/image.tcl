# Placed partition picture, DEF step

# klayout draws the picture from this DEF and the kit's LEFs (image.py).
read_db $::env(IMAGE_DATABASE)
write_def $::env(IMAGE_DEF)
