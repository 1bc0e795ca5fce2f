# Udine-ULGB ECO revision, scan shift mode (ps, fF)

source [file join [file dirname [info script]] udine_ulgb_shift.sdc]

# Silicon correlation on the previous modem doubled the hold uncertainty for the next stepping.
set_clock_uncertainty -hold 10 [all_clocks]
# The aging rules of the next stepping cap data transition at 80 ps; clock pins keep their 60 ps.
set_max_transition 80 [current_design]
set_max_transition -clock_path 60 [all_clocks]
