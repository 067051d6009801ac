# Read after flow/config.mk by scripts/check_floorplan.tcl, this setting must
# fail the check: the die is no longer the frozen outline.
export DIE_AREA = 0 0 190.0 156.488
