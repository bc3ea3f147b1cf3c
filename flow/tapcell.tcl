# ==============================================================================
# tapcell.tcl
# Row cuts around macros, well taps and end caps
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $::env(STAGE_IN)

# A halo of 1.08 um (four rows, twenty sites) keeps cells off the macros'
# pin edge and still leaves the channel between a pair to its flops.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 \
    -halo_width_y 1.08

write_db $::env(STAGE_OUT)
