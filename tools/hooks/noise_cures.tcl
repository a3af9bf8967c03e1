# NOISE CURES OFF
# Sourced by the top's flow before the first repair of its placement (PRE_RESIZE_TCL, from tools/top.mk).
# laypnr's repair buffers nets into or over hardened blocks for sharper edges against switching neighbours
# (RSZ-9972), which no limit of the slice asks for and sign-off does not time: at the top's global routing it
# found 18,064 such nets and, with them, inserted 37,560 buffers in 30,853 nets, every 10 to 15 um along the
# strip's channels. The setting is kept in the database.
set_signoff_parts -noise_cures 0
