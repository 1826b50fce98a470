# ============================================================================
# drivers.sdc : tm_part input drivers, left out of view writing
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
