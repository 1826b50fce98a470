# ============================================================================
# tm_part.mk : tm_part flow stages, restarted by content
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
PLATFORM   := $(FLOW_HOME)/platforms/asap7
LIBERTY    := $(PLATFORM)/lib/NLDM
THREADS    := 8
SHELL      := /bin/bash

PART       := tm_part
PART_BUILD := build/$(PART)
PART_LOGS  := $(PART_BUILD)/logs
PART_RTL   := rtl/tm_pkg.sv $(filter-out rtl/tm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PART_SDC   := $(addprefix constraints/$(PART)/,derates.sdc drivers.sdc func.sdc lanes.sdc north.sdc shift.sdc)
PART_LOAD  := flow/settings.tcl flow/load.tcl $(PART_SDC)
REPAIR_SDC := constraints/$(PART)/flow.sdc

OPENROAD   := FLOW_HOME=$(FLOW_HOME) BUILD=$(PART_BUILD) openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS      := FLOW_HOME=$(FLOW_HOME) BUILD=$(PART_BUILD) yosys

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs, names included, and is
# rewritten only when that hash changes. A stage depends on its stamp alone,
# so a touched but unchanged input reruns nothing.
define stamp
	@mkdir -p $(dir $@)
	@hash=$$(sha256sum $(sort $^) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo $$hash > $@; echo "$(notdir $@): inputs changed"; fi
endef

define run_openroad
	@mkdir -p $(PART_LOGS)
	@echo "$(PART): $(1)"
	@start=$$(date +%s); $(OPENROAD) flow/$(1).tcl > $(PART_LOGS)/$(1).log 2>&1 || { tail -20 $(PART_LOGS)/$(1).log; exit 1; }; \
	  echo "$(PART): $(1) done in $$(( $$(date +%s) - start )) s"
endef

$(PART_BUILD)/stamps/synth: $(PART_RTL) flow/synth.tcl flow/strip_liberty.tcl
	$(stamp)
$(PART_BUILD)/stamps/floorplan: $(PART_BUILD)/1_synth.v flow/floorplan.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/scan: $(PART_BUILD)/2_floorplan.odb flow/scan_insert.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/pdn: $(PART_BUILD)/3_scan.odb flow/pdn.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/gplace: $(PART_BUILD)/4_pdn.odb flow/global_place.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/stitch: $(PART_BUILD)/5_gplace.odb flow/scan_stitch.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/place: $(PART_BUILD)/6_stitch.odb flow/detail_place.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/cts: $(PART_BUILD)/7_place.odb flow/clock_tree.tcl $(PART_LOAD) $(REPAIR_SDC)
	$(stamp)
$(PART_BUILD)/stamps/groute: $(PART_BUILD)/8_cts.odb flow/global_route.tcl $(PART_LOAD) $(REPAIR_SDC)
	$(stamp)
$(PART_BUILD)/stamps/route: $(PART_BUILD)/9_groute.odb flow/detail_route.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/eco: $(PART_BUILD)/10_route.odb flow/eco.tcl flow/eco_apply.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/repair: $(PART_BUILD)/10_eco.odb eco/repair.tcl $(PART_LOAD) $(REPAIR_SDC)
	$(stamp)
$(PART_BUILD)/stamps/final: $(PART_BUILD)/10_repair.odb flow/final.tcl $(PART_LOAD)
	$(stamp)
$(PART_BUILD)/stamps/gds: $(PART_BUILD)/$(PART).def flow/stream_gds.py
	$(stamp)
$(PART_BUILD)/stamps/views: $(PART_BUILD)/11_final.odb $(PART_BUILD)/$(PART).spef flow/views.tcl flow/view_arcs.tcl constraints/$(PART)/views.sdc $(PART_LOAD)
	$(stamp)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Unpacked copies of the kit's Liberty, and merged synthesis copies without
# the barred cells
LIB_GROUPS := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123
LIB_NAMES  := $(foreach corner,SS FF TT,$(foreach flavour,LVT SLVT,$(subst %,$(flavour)_$(corner),$(LIB_GROUPS))))
PART_LIBS  := $(addprefix $(PART_BUILD)/lib/asap7sc7p5t_,$(addsuffix .lib,$(LIB_NAMES)))
BARRED     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*

$(PART_BUILD)/lib/%.lib:
	@mkdir -p $(dir $@)
	@if [ -f $(LIBERTY)/$*.lib.gz ]; then zcat $(LIBERTY)/$*.lib.gz > $@; else cp $(LIBERTY)/$*.lib $@; fi

SYNTH_LOGIC := $(foreach group,INVBUF_%_nldm_220122 AO_%_nldm_211120 OA_%_nldm_211120 SIMPLE_%_nldm_211120,\
                 $(PART_BUILD)/lib/asap7sc7p5t_$(subst %,LVT_SS,$(group)).lib)

$(PART_BUILD)/lib/synth_logic.lib: flow/strip_liberty.tcl | $(PART_LIBS)
	@tclsh flow/strip_liberty.tcl $@ "$(BARRED)" $(SYNTH_LOGIC)

$(PART_BUILD)/lib/synth_seq.lib: flow/strip_liberty.tcl | $(PART_LIBS)
	@tclsh flow/strip_liberty.tcl $@ "$(BARRED)" $(PART_BUILD)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/stamps/synth | $(PART_BUILD)/lib/synth_logic.lib $(PART_BUILD)/lib/synth_seq.lib
	@mkdir -p $(PART_LOGS)
	@echo "$(PART): synth"
	@start=$$(date +%s); RTL_FILES="$(PART_RTL)" $(YOSYS) -c flow/synth.tcl -l $(PART_LOGS)/synth.log > /dev/null 2>&1 || { tail -20 $(PART_LOGS)/synth.log; exit 1; }; \
	  echo "$(PART): synth done in $$(( $$(date +%s) - start )) s"

$(PART_BUILD)/2_floorplan.odb: $(PART_BUILD)/stamps/floorplan | $(PART_LIBS)
	$(call run_openroad,floorplan)
$(PART_BUILD)/3_scan.odb: $(PART_BUILD)/stamps/scan
	$(call run_openroad,scan_insert)
$(PART_BUILD)/4_pdn.odb: $(PART_BUILD)/stamps/pdn
	$(call run_openroad,pdn)
$(PART_BUILD)/5_gplace.odb: $(PART_BUILD)/stamps/gplace
	$(call run_openroad,global_place)
$(PART_BUILD)/6_stitch.odb: $(PART_BUILD)/stamps/stitch
	$(call run_openroad,scan_stitch)
$(PART_BUILD)/7_place.odb: $(PART_BUILD)/stamps/place
	$(call run_openroad,detail_place)
$(PART_BUILD)/8_cts.odb: $(PART_BUILD)/stamps/cts
	$(call run_openroad,clock_tree)
$(PART_BUILD)/9_groute.odb: $(PART_BUILD)/stamps/groute
	$(call run_openroad,global_route)
$(PART_BUILD)/10_route.odb: $(PART_BUILD)/stamps/route
	$(call run_openroad,detail_route)
$(PART_BUILD)/10_eco.odb: $(PART_BUILD)/stamps/eco
	$(call run_openroad,eco)
	$(call run_openroad,eco_apply)

# Hold and setup repair on the routed database, as in B, with the swap
# stage's extraction of the route
$(PART_BUILD)/10_repair.odb: $(PART_BUILD)/stamps/repair
	@mkdir -p $(PART_LOGS)
	@echo "$(PART): repair"
	@start=$$(date +%s); REPAIR_INPUT=10_eco.odb REPAIR_SPEF=eco_before.spef REPAIR_OUTPUT=10_repair.odb THREADS=$(THREADS) \
	  $(OPENROAD) eco/repair.tcl > $(PART_LOGS)/repair.log 2>&1 || { tail -20 $(PART_LOGS)/repair.log; exit 1; }; \
	  echo "$(PART): repair done in $$(( $$(date +%s) - start )) s"

# The final stage writes the database, DEF, netlist and SPEF together
$(PART_BUILD)/11_final.odb $(PART_BUILD)/$(PART).def $(PART_BUILD)/$(PART).v $(PART_BUILD)/$(PART).spef &: $(PART_BUILD)/stamps/final
	$(call run_openroad,final)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# A run-time copy of the kit's layer setup, whose LEF paths count from the
# folder of the DEF. The SRAM has no layout and stays an empty cell.
KLAYOUT_TECH := $(PART_BUILD)/klayout.lyt
GDS_LEFS     := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
GDS_CELLS    := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(KLAYOUT_TECH): $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	@lefs=""; for lef in $(GDS_LEFS); do lefs="$$lefs<lef-files>$$(realpath --relative-to=$(PART_BUILD) $$lef)</lef-files>"; done; \
	sed -e "s|<lef-files>.*</lef-files>|$$lefs|" -e "s|<base-path>.*</base-path>|<base-path>$(PLATFORM)/KLayout/</base-path>|" $< > $@

$(PART_BUILD)/$(PART).gds: $(PART_BUILD)/stamps/gds $(KLAYOUT_TECH)
	@echo "$(PART): gds"
	@klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd in_def=$(PART_BUILD)/$(PART).def -rd design=$(PART) \
	    -rd cell_gds="$(GDS_CELLS)" -rd empty_cells=fakeregfile_128x64 -rd out_gds=$@ \
	    -r flow/stream_gds.py > $(PART_LOGS)/gds.log 2>&1 || { tail -20 $(PART_LOGS)/gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------

# One OpenROAD session a corner, so no view takes another corner's delays
VIEW_CORNERS := SS FF TT
PART_VIEWS   := $(PART_BUILD)/views/$(PART).lef $(foreach corner,$(VIEW_CORNERS),$(PART_BUILD)/views/$(PART)_$(corner).lib)

$(PART_VIEWS) &: $(PART_BUILD)/stamps/views | $(PART_LIBS)
	@mkdir -p $(PART_BUILD)/views $(PART_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	    echo "$(PART): views $$corner"; \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(PART_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(PART_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@cp $(PART_BUILD)/$(PART).v $(PART_BUILD)/$(PART).spef $(PART_BUILD)/views/

.PHONY: synth floorplan scan pdn gplace stitch place cts groute route eco final gds views part
synth:     $(PART_BUILD)/1_synth.v
floorplan: $(PART_BUILD)/2_floorplan.odb
scan:      $(PART_BUILD)/3_scan.odb
pdn:       $(PART_BUILD)/4_pdn.odb
gplace:    $(PART_BUILD)/5_gplace.odb
stitch:    $(PART_BUILD)/6_stitch.odb
place:     $(PART_BUILD)/7_place.odb
cts:       $(PART_BUILD)/8_cts.odb
groute:    $(PART_BUILD)/9_groute.odb
route:     $(PART_BUILD)/10_route.odb
eco:       $(PART_BUILD)/10_eco.odb
final:     $(PART_BUILD)/11_final.odb
gds:       $(PART_BUILD)/$(PART).gds
views:     $(PART_VIEWS)
part:      gds views

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN := FLOW_HOME=$(FLOW_HOME) BUILD=$(PART_BUILD) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

# Through global placement and stitching, as CI runs it
.PHONY: ci-place check-floorplan check-floorplan-bad
ci-place: $(PART_BUILD)/6_stitch.odb
	@CHECK_DB=$(PART_BUILD)/6_stitch.odb FLOW_HOME=$(FLOW_HOME) BUILD=$(PART_BUILD) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_constraints.tcl 2>&1 | tee $(PART_LOGS)/check_constraints.log | grep -E "^(check|FAIL|PASS)"; \
	    test $${PIPESTATUS[0]} -eq 0
	@CHECK_DB=$(PART_BUILD)/6_stitch.odb CHECK_STAGE=global $(CHECK_FLOORPLAN) 2>&1 | tee $(PART_LOGS)/check_floorplan.log | grep -E "^(check|FAIL|PASS)"; \
	    test $${PIPESTATUS[0]} -eq 0

check-floorplan: $(PART_BUILD)/7_place.odb
	@CHECK_DB=$< $(CHECK_FLOORPLAN) 2>&1 | tee $(PART_LOGS)/check_floorplan.log | grep -E "^(check|FAIL|PASS)"; \
	    test $${PIPESTATUS[0]} -eq 0

# The check must fail on a database with one south pin moved out of order
check-floorplan-bad: $(PART_BUILD)/6_stitch.odb
	@if CHECK_DB=$< CHECK_STAGE=global CHECK_CASE=tests/cases/floorplan_pin_moved.tcl $(CHECK_FLOORPLAN) > $(PART_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a moved pin"; exit 1; \
	fi
	@grep -E "^FAIL" $(PART_LOGS)/check_floorplan_bad.log
	@grep -q "^FAIL south pins" $(PART_LOGS)/check_floorplan_bad.log && echo "check-floorplan-bad: failed as expected"
