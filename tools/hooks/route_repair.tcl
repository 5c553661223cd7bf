# NOISE CURES
# Repair is kept from buffering nets into and over the groups for sharper edges (RSZ-9972) and
# from cutting their long wires for it, since the sign-off checks no crosstalk. At the top's
# global route of run 14 these cures took 4,608 of 4,613 buffers. The database keeps the setting
# for the stages behind.
set_signoff_parts -noise_cures 0
