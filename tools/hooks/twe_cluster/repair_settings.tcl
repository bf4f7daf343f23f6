# NOISE CURES
# The router buffers every net that runs into or over a hardened block to
# sharpen its edges against crosstalk, on top of the limits of slew,
# capacitance and fanout. No limit of the cluster asks for that, and sign-off
# does not time crosstalk. At the top it took 8,510 of the 14,984 repair
# buffers, on nets that had at least 183 ps of slew slack before repair, so
# the cures are off. The setting is kept in the database for later stages.
set_signoff_parts -noise_cures 0
