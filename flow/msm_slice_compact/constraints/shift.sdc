source [file join [file dirname [info script]] .. .. .. eco constraints shift.sdc]

# ECO MARGIN
# The derivative's last ECO holds every pin to 100 ps on the flow's
# extraction, since sign-off's extraction has read 5 ps more.
set_max_transition 100 [current_design]
