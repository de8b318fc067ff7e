# Routing tracks on the cells' own grid

# The cells put their pins on a 0.48 um grid across and 0.42 um up, which
# the kit's tracks miss, so every signal layer gets tracks on that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
