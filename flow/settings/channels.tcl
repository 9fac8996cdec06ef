# Channel settings

# Depth of the soft placement blockage at the inner end of each channel between two SRAMs of
# a row. The placer otherwise packs the channel mouths, where the SRAM side pins and the
# central band's buses meet, and global routing overflows there.
set channel_mouth_depth 50.0
