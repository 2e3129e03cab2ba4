# OUTLINE
# The outline is snapped to 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and
# M4 tracks). The notch takes a third of the width and a quarter of the height.
set die_width 144.72
set die_height 88.56
set core_margin 1.08
set notch_width 48.384
set notch_height 21.6

# MACRO BAND
set macro_gap 1.08       ;# notch to the first macro, and between the pairs' backs
set macro_channel 7.992  ;# between the facing pins of a bank's pair
set macro_halo 2.16      ;# below the band, for the channels' mouths
set section_rows 20       ;# rows that hold the section's registers

# PINS
set middle_span 6.0      ;# clock, reset, slice number and scan around mid-height
