# Modes of releases 1.0 to 1.3, timed at the constraints' default period of 7.518 ns. A speed grade
# has modes of its own, since included mode tables add up and the first match binds.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
