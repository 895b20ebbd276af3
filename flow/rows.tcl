# Placement rows

# cut the rows under every macro and its keep-out
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width 10
