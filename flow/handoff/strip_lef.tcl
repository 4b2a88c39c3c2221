# Abstract of the strip: pins, TopMetal2 supply taps and blockages
read_db $::env(DATABASE)

# Every layer that the strip uses is closed over its outline, so the chip
# routes round it and reaches only the pins and taps.
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
