# Picture of a routed level for the documents (CHECK_ODB, IMAGE, WIDTH)
read_db $::env(CHECK_ODB)

# Cells, macros and signal wiring. Supplies, fill cells and tracks stay out,
# so the routing shows between the straps.
save_image -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Tracks/Pref false} \
  -display_option {{Tracks/Non Pref} false} \
  -display_option {{Misc/Scale bar} false} \
  $::env(IMAGE)
