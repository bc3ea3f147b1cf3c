# ==============================================================================
# picture.tcl
# DEF of the placed design for the picture
# ==============================================================================
# openroad's save_image fails without a display here (GUI-0078), so KLayout
# draws the picture from this DEF (picture.py).

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(STAGE_IN)
write_def $::env(STAGE_OUT)
