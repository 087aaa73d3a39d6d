# ECO top stage settings

# The release 1.5 ECO top is release 1.4's top with a patch, and its sessions take the top's settings
source flow/rems_trig/settings.tcl
