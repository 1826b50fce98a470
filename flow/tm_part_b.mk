# ============================================================================
# tm_part_b.mk : tm_part_b ECO stages on the routed tm_part
# ============================================================================

# Included after tm_part.mk, whose stamp macro, libraries and GDS setup it
# shares. B starts from A's final database. By default PART_A_DB is A's own
# target, so from a clean checkout make builds A first and B after it. Any
# other path takes that database as it stands and never starts A's flow.
# In the whole sign-off, part-b and the run of signoff/tm_part_b.toml come
# after A's run and ahead of the own checks, which read B's final database.
PART_A_DB      ?= build/tm_part/11_final.odb

PART_B         := tm_part_b
PART_B_BUILD   := build/$(PART_B)
PART_B_LOGS    := $(PART_B_BUILD)/logs
PART_B_THREADS := 4
PART_B_LIBS    := $(addprefix $(PART_B_BUILD)/lib/asap7sc7p5t_,$(addsuffix .lib,$(LIB_NAMES)))

OPENROAD_B     := FLOW_HOME=$(FLOW_HOME) BUILD=$(PART_B_BUILD) PART_A_DB=$(PART_A_DB) THREADS=$(PART_B_THREADS) \
                  openroad -no_init -no_splash -threads $(PART_B_THREADS) -exit

# $(call run_openroad_b,SCRIPT,LOG,ENVIRONMENT)
define run_openroad_b
	@mkdir -p $(PART_B_LOGS)
	@echo "$(PART_B): $(2)"
	@$(3) $(OPENROAD_B) eco/$(1).tcl > $(PART_B_LOGS)/$(2).log 2>&1 || { tail -20 $(PART_B_LOGS)/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

$(PART_B_BUILD)/stamps/cut: $(PART_A_DB) eco/cut.tcl $(PART_LOAD)
	$(stamp)
$(PART_B_BUILD)/stamps/route: $(PART_B_BUILD)/1_cut.odb eco/route.tcl $(PART_LOAD)
	$(stamp)
$(PART_B_BUILD)/stamps/extract: $(PART_B_BUILD)/2_route.odb eco/extract.tcl $(PART_LOAD)
	$(stamp)
$(PART_B_BUILD)/stamps/repair: $(PART_B_BUILD)/2_route.odb $(PART_B_BUILD)/2_route.spef eco/repair.tcl $(PART_LOAD) $(REPAIR_SDC)
	$(stamp)
$(PART_B_BUILD)/stamps/final: $(PART_B_BUILD)/3_repair.odb eco/final.tcl $(PART_LOAD)
	$(stamp)
$(PART_B_BUILD)/stamps/gds: $(PART_B_BUILD)/$(PART_B).def flow/stream_gds.py
	$(stamp)
$(PART_B_BUILD)/stamps/views: $(PART_B_BUILD)/4_final.odb $(PART_B_BUILD)/$(PART_B).spef eco/views.tcl flow/view_arcs.tcl \
                              constraints/$(PART)/views.sdc $(PART_LOAD)
	$(stamp)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

$(PART_B_BUILD)/lib/%.lib:
	@mkdir -p $(dir $@)
	@if [ -f $(LIBERTY)/$*.lib.gz ]; then zcat $(LIBERTY)/$*.lib.gz > $@; else cp $(LIBERTY)/$*.lib $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PART_B_BUILD)/1_cut.odb: $(PART_B_BUILD)/stamps/cut | $(PART_B_LIBS)
	$(call run_openroad_b,cut,cut)
# Status 3: the router stopped on pins without access point, which the next
# attempt unroutes first (see eco/route.tcl)
$(PART_B_BUILD)/2_route.odb: $(PART_B_BUILD)/stamps/route
	@mkdir -p $(PART_B_LOGS)
	@rm -f $(PART_B_BUILD)/route_pins.txt
	@for attempt in 1 2 3; do \
	  echo "$(PART_B): route, attempt $$attempt"; \
	  status=0; $(OPENROAD_B) eco/route.tcl > $(PART_B_LOGS)/route_$$attempt.log 2>&1 || status=$$?; \
	  [ $$status = 0 ] && exit 0; \
	  [ $$status = 3 ] || { tail -20 $(PART_B_LOGS)/route_$$attempt.log; exit 1; }; \
	done; echo "$(PART_B): route stopped at pins without access point three times"; exit 1
$(PART_B_BUILD)/2_route.spef: $(PART_B_BUILD)/stamps/extract
	$(call run_openroad_b,extract,extract,EXTRACT_DB=2_route.odb)
$(PART_B_BUILD)/3_repair.odb: $(PART_B_BUILD)/stamps/repair
	$(call run_openroad_b,repair,repair)

# The final stage writes the database, DEF, netlist and SPEF together
$(PART_B_BUILD)/4_final.odb $(PART_B_BUILD)/$(PART_B).def $(PART_B_BUILD)/$(PART_B).v $(PART_B_BUILD)/$(PART_B).spef &: \
        $(PART_B_BUILD)/stamps/final
	$(call run_openroad_b,final,final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The top cell keeps the name tm_part
PART_B_TECH := $(PART_B_BUILD)/klayout.lyt

$(PART_B_TECH): $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	@lefs=""; for lef in $(GDS_LEFS); do lefs="$$lefs<lef-files>$$(realpath --relative-to=$(PART_B_BUILD) $$lef)</lef-files>"; done; \
	sed -e "s|<lef-files>.*</lef-files>|$$lefs|" -e "s|<base-path>.*</base-path>|<base-path>$(PLATFORM)/KLayout/</base-path>|" $< > $@

$(PART_B_BUILD)/$(PART_B).gds: $(PART_B_BUILD)/stamps/gds $(PART_B_TECH)
	@mkdir -p $(PART_B_LOGS)
	@echo "$(PART_B): gds"
	@klayout -zz -rd tech_file=$(PART_B_TECH) -rd in_def=$(PART_B_BUILD)/$(PART_B).def -rd design=$(PART) \
	    -rd cell_gds="$(GDS_CELLS)" -rd empty_cells=fakeregfile_128x64 -rd out_gds=$@ \
	    -r flow/stream_gds.py > $(PART_B_LOGS)/gds.log 2>&1 || { tail -20 $(PART_B_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# The abstract and the Liberty keep the cell name tm_part, and the folder
# tells the revisions apart. One OpenROAD session a corner, as for A.
PART_B_VIEWS := $(PART_B_BUILD)/views/$(PART).lef \
                $(foreach corner,$(VIEW_CORNERS),$(PART_B_BUILD)/views/$(PART)_$(corner).lib)

$(PART_B_VIEWS) &: $(PART_B_BUILD)/stamps/views | $(PART_B_LIBS)
	@mkdir -p $(PART_B_BUILD)/views $(PART_B_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	    echo "$(PART_B): views $$corner"; \
	    VIEW_CORNER=$$corner $(OPENROAD_B) eco/views.tcl > $(PART_B_LOGS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(PART_B_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@cp $(PART_B_BUILD)/$(PART_B).v $(PART_B_BUILD)/$(PART_B).spef $(PART_B_BUILD)/views/

.PHONY: part-b-cut part-b-route part-b-repair part-b-final part-b-gds part-b-views part-b
part-b-cut:    $(PART_B_BUILD)/1_cut.odb
part-b-route:  $(PART_B_BUILD)/2_route.odb
part-b-repair: $(PART_B_BUILD)/3_repair.odb
part-b-final:  $(PART_B_BUILD)/4_final.odb
part-b-gds:    $(PART_B_BUILD)/$(PART_B).gds
part-b-views:  $(PART_B_VIEWS)
part-b:        part-b-gds part-b-views
