# Tile settings

# floorplan
set utilization 0.56
set halo 6.0

# placement and global route
set signal_layers Metal2-Metal5
