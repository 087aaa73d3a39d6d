# ECO top functional constraints

# The release 1.5 ECO top keeps the top's constraints
source [file join [file dirname [info script]] rems_trig_func.sdc]
