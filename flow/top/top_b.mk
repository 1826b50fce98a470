# ============================================================================
# top_b.mk : lairg_tm_b flow from the A placement to GDS
# ============================================================================

TOPB_RESULTS  ?= build/lairg_tm_b
TOPB_SCRATCH  ?= build/top_flow_b
TOPB_CPUS     ?= 0-7
TOPB_ROUTE_ITERATIONS ?= 30
TOPB_A_PLACE  ?= $(TOP_RESULTS)/7_place.odb
TOPB_VIEWS    ?= build/tm_part_b/views
TOPB_PART_LEF ?= $(TOPB_VIEWS)/tm_part.lef
TOPB_PART_GDS ?= build/tm_part_b/tm_part_b.gds
TOPB_FILES    := $(TOPB_PART_LEF) $(foreach corner,SS FF,$(TOPB_VIEWS)/tm_part_$(corner).lib)
TOPB_LOAD     := flow/top/load.tcl $(TOP_SDC) $(TOPB_FILES)

TOPB_ENV   = FLOW_HOME=$(FLOW_HOME) TOP_RESULTS=$(TOPB_RESULTS) TOP_THREADS=$(TOP_THREADS) \
             TOP_PART_LEF=$(TOPB_PART_LEF) TOP_PART_VIEWS=$(TOPB_VIEWS) TOP_PART_CHAINS=$(TOP_PART_CHAINS)
TOPB_ROUTE = env $(TOPB_ENV) openroad -no_init -exit

# ----------------------------------------------------------------------------
# Restart by content
# ----------------------------------------------------------------------------

# As top_stage, with the CPU list kept out of the key, so that a run pinned
# to other cores is not repeated
define topb_stage
	@mkdir -p $(TOPB_RESULTS) $(TOPB_SCRATCH)
	@key=$$( (cat $(2); echo '$(3)') | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(TOPB_RESULTS)/$(1).stamp ] && [ "$$(cat $(TOPB_RESULTS)/$(1).stamp)" = "$$key" ]; then \
	  echo "b $(1): inputs unchanged"; \
	else \
	  rm -f $(TOPB_RESULTS)/$(1).stamp; \
	  echo "b $(1): running, log in $(TOPB_SCRATCH)/$(1).log"; \
	  start=$$(date +%s); taskset -c $(TOPB_CPUS) $(3) > $(TOPB_SCRATCH)/$(1).log 2>&1 || { tail -20 $(TOPB_SCRATCH)/$(1).log; exit 1; }; \
	  echo "b $(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$key" > $(TOPB_RESULTS)/$(1).stamp; \
	fi
endef

.PHONY: topb-floorplan topb-place topb-cts topb-groute topb-route topb-final topb-gds

# ----------------------------------------------------------------------------
# Outline, grid and placement
# ----------------------------------------------------------------------------

# The B top starts from the placed A netlist, scan chains included, written
# as DEF so that it links to the B partition's abstract
topb-floorplan:
	$(call topb_stage,0_a_place,$(TOPB_A_PLACE) flow/top/write_def.tcl,\
	  env TOP_DB=$(TOPB_A_PLACE) TOP_DEF=$(TOPB_RESULTS)/a_place.def openroad -no_init -exit flow/top/write_def.tcl)
	$(call topb_stage,3_scan,$(TOPB_RESULTS)/a_place.def $(TOPB_FILES) flow/top/floorplan_b.tcl,\
	  env $(TOPB_ENV) TOP_A_DEF=$(TOPB_RESULTS)/a_place.def openroad -no_init -exit flow/top/floorplan_b.tcl)
	$(call topb_stage,4_pdn,$(TOPB_RESULTS)/3_scan.odb $(TOPB_LOAD) flow/top/rails.tcl flow/top/pdn.tcl flow/top/pdn_b.tcl,\
	  $(TOPB_ROUTE) flow/top/pdn_b.tcl)

topb-place: topb-floorplan
	@cp $(TOPB_RESULTS)/4_pdn.odb $(TOPB_RESULTS)/6_stitch.odb
	$(call topb_stage,7_place,$(TOPB_RESULTS)/6_stitch.odb $(TOPB_LOAD) flow/top/detail_place.tcl,\
	  $(TOPB_ROUTE) flow/top/detail_place.tcl)

# ----------------------------------------------------------------------------
# Clock trees, routing and fill
# ----------------------------------------------------------------------------

topb-cts: topb-place
	$(call topb_stage,8_cts,$(TOPB_RESULTS)/7_place.odb $(TOPB_LOAD) flow/top/cts.tcl flow/top/hold_nets.tcl,\
	  $(TOPB_ROUTE) flow/top/cts.tcl)

topb-groute: topb-cts
	$(call topb_stage,9_groute,$(TOPB_RESULTS)/8_cts.odb $(TOPB_LOAD) flow/top/global_route.tcl flow/top/hold_nets.tcl,\
	  $(TOPB_ROUTE) flow/top/global_route.tcl)

topb-route: topb-groute
	$(call topb_stage,10_route,$(TOPB_RESULTS)/9_groute.odb $(TOPB_LOAD) flow/top/detail_route.tcl,\
	  env TOP_ROUTE_ITERATIONS=$(TOPB_ROUTE_ITERATIONS) $(TOPB_ROUTE) flow/top/detail_route.tcl)

topb-final: topb-route
	$(call topb_stage,10_fix,$(TOPB_RESULTS)/10_route.odb $(TOPB_LOAD) flow/top/names.tcl flow/top/route_fix.tcl flow/reroute.tcl,\
	  $(TOPB_ROUTE) flow/top/route_fix.tcl)
	$(call topb_stage,10_eco,$(TOPB_RESULTS)/10_fix.odb $(TOPB_LOAD) flow/top/slvt.tcl flow/top/eco.tcl flow/top/eco_apply.tcl scripts/flat_spef.tcl,\
	  $(TOPB_ROUTE) flow/top/eco.tcl && $(TOPB_ROUTE) flow/top/eco_apply.tcl)
	$(call topb_stage,10_links,$(TOPB_RESULTS)/10_eco.odb flow/top/rails.tcl flow/top/free_columns.py flow/top/rail_links.tcl,\
	  $(TOPB_ROUTE) flow/top/rail_links.tcl)
	$(call topb_stage,11_final,$(TOPB_RESULTS)/10_links.odb $(TOPB_LOAD) flow/top/slvt.tcl flow/top/names.tcl flow/top/final.tcl,\
	  $(TOPB_ROUTE) flow/top/final.tcl)
	$(call topb_stage,11_spef,$(TOPB_RESULTS)/11_final.odb $(TOPB_LOAD) flow/top/spef.tcl scripts/flat_spef.tcl,\
	  $(TOPB_ROUTE) flow/top/spef.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

TOPB_GDS_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOPB_PART_LEF)
TOPB_GDS_IN   = $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
                $(TOPB_PART_GDS)

topb-gds: topb-final
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOPB_SCRATCH)/klayout.lyt --lef-files $(TOPB_GDS_LEFS) --reference-dir $(TOPB_RESULTS)
	$(call topb_stage,12_gds,$(TOPB_RESULTS)/11_final.def $(TOPB_GDS_IN) $(TOPB_SCRATCH)/klayout.lyt,\
	  env GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz \
	  -rd design_name=lairg_tm -rd in_def=$(TOPB_RESULTS)/11_final.def -rd in_files="$(TOPB_GDS_IN)" \
	  -rd seal_file= -rd out_file=$(TOPB_RESULTS)/lairg_tm_b.gds -rd tech_file=$(TOPB_SCRATCH)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
