# The lanes are hardened macros. The front end leaves the lane's KES_PE on each black-box instance,
# and the timing tools cannot read a parameter on a library cell, so it is dropped here.
setparam -unset KES_PE t:pcs_lane
