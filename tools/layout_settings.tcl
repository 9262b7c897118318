# LAYPNR SETTINGS
# Sourced by flow/floorplan.tcl. Both are kept in the database for the later steps.

# Every port keeps a buffer of its own, which sign-off's electrical check asks for.
# Setup repair had rebuilt the input buffer of s_axis_tvalid into the logic behind it.
set_opt_config -keep_port_buffers 1

# No buffering against crosstalk: no limit of the block asks for it, and sign-off
# times no crosstalk.
set_signoff_parts -noise_cures 0
