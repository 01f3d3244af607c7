# the modes of releases 1.0 to 1.3, whose memories have the flat derate
# of constraints/fde.sdc at every corner
[[mode]]
name = "func"
sdc = ["constraints/fde.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde.sdc"]
