# Metal1 to Metal5 on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 at width plus spacing
# The technology's TopMetal1 pitch of 2.28 um is below its width and spacing (1.64 + 1.64 um), so
# neighbouring tracks cannot both carry a wire. The global router counted every track, and run C12
# sent the alpha banks' write buses over the mask store on TopMetal1 in numbers that left 830 shorts
# and spacing errors after five rounds of detailed routing.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
