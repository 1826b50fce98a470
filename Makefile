# ============================================================================
# Makefile : Lairg-TM build entry
# ============================================================================

.DEFAULT_GOAL := place

include flow/tm_part.mk
include flow/tm_part_b.mk

include flow/top/top.mk
include flow/top/top_b.mk
include flow/handoff.mk
include flow/checks.mk
include flow/view_check.mk
include flow/ci.mk
include flow/pictures.mk
