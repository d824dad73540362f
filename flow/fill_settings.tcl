# Settings of the fill stage's timing session; the fill's own are in
# flow/fill_gds.py.

# The fill keeps further from the wires of every path whose setup slack at
# the slow corner, timed here with a first fill drawn as a grounded net, is
# under this (ns). This session reads about 0.3 ns more slack than sign-off's
# slack check at the slow corner, whose RC and derates are larger.
set fill_critical_slack 0.50
