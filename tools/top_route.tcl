# Top routing tool settings

# Turn off the cures of nets that neighbours may throw. No limit of the
# specification asks for them, and over the tile array they buffered some
# 25,000 nets into the tiles and overflowed the global route. Set before
# the clock tree, they also left it with 150 ps edges at the registers, so
# they are turned off for the repair on global routes alone.
set_signoff_parts -noise_cures 0
