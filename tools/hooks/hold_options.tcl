# HOLD REPAIR
# Only ends under the margin are padded. By default the repair also pads ends that meet it, and
# at the top's global route it gave the groups' outputs some 70 ps that no check asked for.
lappend ::hold_options -hold_missed_only
