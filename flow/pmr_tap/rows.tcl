# no rows under the macros or their halos
cut_rows -halo_width_x 40 -halo_width_y 40
