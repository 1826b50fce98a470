# ============================================================================
# pictures.mk : layout pictures of the routed levels for runs/
# ============================================================================

PICTURE      = klayout -zz -r scripts/layout_picture.py
PICTURE_DROP = FILLER DECAP TAPCELL

.PHONY: pictures

# Placed cells in grey, SRAMs in orange, the M6 grid in blue and the signal
# pins in red; the tops show their M5 to M7 grid and the partitions' outlines.
# The pictures are generated files, committed with this target.
pictures:
	$(PICTURE) -rd in_def=build/tm_part/tm_part.def -rd tech=build/tm_part/klayout.lyt \
	  -rd shown="235/0 60/0 50/251" -rd macros=fakeregfile -rd dropped="$(PICTURE_DROP)" \
	  -rd width=760 -rd png=runs/tm_part_layout.png
	$(PICTURE) -rd in_def=build/tm_part_b/tm_part_b.def -rd tech=build/tm_part_b/klayout.lyt \
	  -rd shown="235/0 60/0 50/251" -rd macros=fakeregfile -rd dropped="$(PICTURE_DROP)" \
	  -rd width=760 -rd png=runs/tm_part_b_layout.png
	$(PICTURE) -rd in_def=$(TOP_RESULTS)/11_final.def -rd tech=$(TOP_SCRATCH)/klayout.lyt \
	  -rd shown="235/0 70/0 60/0 50/251 40/0" -rd dropped="$(PICTURE_DROP)" \
	  -rd width=2400 -rd png=runs/lairg_tm_layout.png
	$(PICTURE) -rd in_def=$(TOPB_RESULTS)/11_final.def -rd tech=$(TOPB_SCRATCH)/klayout.lyt \
	  -rd shown="235/0 70/0 60/0 50/251 40/0" -rd dropped="$(PICTURE_DROP)" \
	  -rd width=2400 -rd png=runs/lairg_tm_b_layout.png
