# REPAIR AGAINST CROSSTALK
# No limit of the specification asks for it, and at the top it buffered
# about 1,800 nets into and over the slices after global routing. The
# setting is kept in the database for every later step.
set_signoff_parts -noise_cures 0
