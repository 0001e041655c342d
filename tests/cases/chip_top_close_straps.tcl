# Chip straps closer than rule TM2.bR allows

set strap_gap 4.0
