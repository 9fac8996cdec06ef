# Channel settings of the compact block

# Depth of the soft placement blockage at the inner end of each channel between two SRAMs of a
# row: here the whole SRAM height, so that each column channel is blocked for placement over its
# full length. With the design of record's 50 um, the placer filled the south half of the middle
# channel, which carries the south pin group and the clock trunk, with RLS multiplier logic from
# the 38% smaller band, and the first global route found 7 gcell edges at capacity there and at
# the band's edge; with the whole channel blocked it found none (run record of the compact
# outline).
set channel_mouth_depth 397.5
