# The router's repairs also buffer nets against crosstalk, which no limit of
# the tile asks for and which fills the rows. That part is turned off.
set_signoff_parts -noise_cures 0
