# Wiring faults of the loaded layout (opens, dead ends, rings and joints by
# metal alone), for the metal-only change's comparison
set wiring [check_wiring -verbose]
