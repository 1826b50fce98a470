# ============================================================================
# xcheck_cap_valid_unreset.sed : cap_valid left out of the core reset
# ============================================================================

s/cap_valid <= 1'b0;/cap_valid <= cap_valid;/
