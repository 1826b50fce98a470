# ============================================================================
# top.mk : lairg_tm flow from synthesis to GDS
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
TOP_RESULTS   ?= build/lairg_tm
TOP_SCRATCH   ?= build/top_flow
TOP_CPUS      ?= 0-7
TOP_THREADS   ?= 8
TOP_PLATFORM  := $(FLOW_HOME)/platforms/asap7

TOP_LIB_DIR   := $(TOP_PLATFORM)/lib/NLDM
TOP_LIB_NAMES := AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
                 SIMPLE_LVT_SS_nldm_211120
TOP_LIBS      := $(foreach name,$(TOP_LIB_NAMES),$(TOP_SCRATCH)/lib/asap7sc7p5t_$(name).lib) \
                 $(TOP_SCRATCH)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

TOP_RTL       := rtl/tm_pkg.sv $(filter-out rtl/tm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC       := $(wildcard constraints/lairg_tm/*.sdc)

# Partition views from the partition flow, else stand-in views built from the
# placed partition
TOP_PART_REAL   := build/tm_part/views
TOP_PART_VIEWS  ?= $(if $(wildcard $(TOP_PART_REAL)/tm_part_SS.lib),$(TOP_PART_REAL),$(TOP_SCRATCH)/views)
TOP_PART_LEF    ?= $(TOP_PART_VIEWS)/tm_part.lef
TOP_PART_GDS    ?= $(wildcard build/tm_part/tm_part.gds)
TOP_PART_ODB    ?= build/tm_part/7_place.odb
TOP_PART_CHAINS ?= build/tm_part/scan_chains.txt
TOP_PART_FILES  := $(TOP_PART_LEF) $(foreach corner,SS FF,$(TOP_PART_VIEWS)/tm_part_$(corner).lib)

TOP_ENV = FLOW_HOME=$(FLOW_HOME) TOP_RESULTS=$(TOP_RESULTS) TOP_THREADS=$(TOP_THREADS) \
          TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_VIEWS=$(TOP_PART_VIEWS) TOP_PART_CHAINS=$(TOP_PART_CHAINS)
TOP_ROUTE = env $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -no_init -exit
# Every stage after the floorplan times the top with the partition's views
TOP_LOAD  = flow/top/load.tcl $(TOP_SDC) $(TOP_PART_FILES)

# ----------------------------------------------------------------------------
# Restart by content
# ----------------------------------------------------------------------------

# $(call top_stage,NAME,INPUT FILES,COMMAND) runs the command unless the hash
# of its inputs and of the command line equals the stage's stamp.
define top_stage
	@mkdir -p $(TOP_RESULTS) $(TOP_SCRATCH)
	@key=$$( (cat $(2); echo '$(3)') | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(TOP_RESULTS)/$(1).stamp ] && [ "$$(cat $(TOP_RESULTS)/$(1).stamp)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(TOP_RESULTS)/$(1).stamp; \
	  echo "$(1): running, log in $(TOP_SCRATCH)/$(1).log"; \
	  start=$$(date +%s); $(3) > $(TOP_SCRATCH)/$(1).log 2>&1 || { tail -20 $(TOP_SCRATCH)/$(1).log; exit 1; }; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$key" > $(TOP_RESULTS)/$(1).stamp; \
	fi
endef

.PHONY: top-synth top-abstract top-floorplan top-place top-cts top-route top-final top-gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_SCRATCH)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(TOP_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(TOP_LIB_DIR)/$*.lib.gz > $@; else cp $(TOP_LIB_DIR)/$*.lib $@; fi

top-synth: $(TOP_LIBS)
	$(call top_stage,1_synth,$(TOP_RTL) flow/top/synth.tcl $(TOP_LIBS),\
	  env TOP_DESIGN=lairg_tm TOP_RESULTS=$(TOP_RESULTS) TOP_PERIOD_PS=941 \
	  TOP_LIBS="$(TOP_LIBS)" TOP_MACRO_LIBS=$(TOP_LIB_DIR)/fakeregfile_128x64.lib \
	  TOP_BLACKBOXES=tm_part TOP_KEEP_MODULES="tm_quarter_stage tm_timebase tm_trig_matrix tm_reset_sync" \
	  TOP_RTL="$(TOP_RTL)" taskset -c $(TOP_CPUS) yosys -c flow/top/synth.tcl)
	@grep -A1 "design hierarchy" $(TOP_RESULTS)/synth_stat.rpt | tail -1 || true

# ----------------------------------------------------------------------------
# Stand-in partition views
# ----------------------------------------------------------------------------

# Abstract, clock tree estimate and one timing view a corner, each corner in
# a session of its own
TOP_STAND_IN = env FLOW_HOME=$(FLOW_HOME) TOP_THREADS=$(TOP_THREADS) TOP_PART_ODB=$(TOP_PART_ODB) \
               TOP_PART_LEF=$(TOP_SCRATCH)/views/tm_part.lef TOP_PART_TREE=$(TOP_SCRATCH)/tm_part_tree.odb \
               taskset -c $(TOP_CPUS) openroad -no_init -exit

top-abstract: top-synth
ifeq ($(TOP_PART_VIEWS),$(TOP_SCRATCH)/views)
	@mkdir -p $(TOP_SCRATCH)/views
	$(call top_stage,0_abstract,$(TOP_PART_ODB) flow/top/partition_abstract.tcl,\
	  $(TOP_STAND_IN) flow/top/partition_abstract.tcl)
	$(call top_stage,0_tree,$(TOP_PART_ODB) flow/top/partition_tree.tcl,\
	  $(TOP_STAND_IN) flow/top/partition_tree.tcl)
	$(call top_stage,0_view_SS,$(TOP_SCRATCH)/tm_part_tree.odb flow/top/partition_model.tcl constraints/tm_part/derates.sdc,\
	  env TOP_PART_CORNER=SS TOP_PART_VIEW=$(TOP_SCRATCH)/views/tm_part_SS.lib $(TOP_STAND_IN) flow/top/partition_model.tcl)
	$(call top_stage,0_view_FF,$(TOP_SCRATCH)/tm_part_tree.odb flow/top/partition_model.tcl constraints/tm_part/derates.sdc,\
	  env TOP_PART_CORNER=FF TOP_PART_VIEW=$(TOP_SCRATCH)/views/tm_part_FF.lib $(TOP_STAND_IN) flow/top/partition_model.tcl)
	$(call top_stage,0_view_TT,$(TOP_SCRATCH)/tm_part_tree.odb flow/top/partition_model.tcl constraints/tm_part/derates.sdc,\
	  env TOP_PART_CORNER=TT TOP_PART_VIEW=$(TOP_SCRATCH)/views/tm_part_TT.lib $(TOP_STAND_IN) flow/top/partition_model.tcl)
endif

# ----------------------------------------------------------------------------
# Floorplan, scan and power grid
# ----------------------------------------------------------------------------

top-floorplan: top-abstract
	$(call top_stage,2_floorplan,$(TOP_RESULTS)/synth.v $(TOP_PART_FILES) $(TOP_LOAD) flow/top/floorplan.tcl,\
	  $(TOP_ROUTE) flow/top/floorplan.tcl)
	$(call top_stage,3_scan,$(TOP_RESULTS)/2_floorplan.odb $(TOP_LOAD) flow/top/scan_insert.tcl,\
	  $(TOP_ROUTE) flow/top/scan_insert.tcl)
	$(call top_stage,4_pdn,$(TOP_RESULTS)/3_scan.odb $(TOP_LOAD) flow/top/rails.tcl flow/top/pdn.tcl,\
	  $(TOP_ROUTE) flow/top/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------

top-place: top-floorplan
	$(call top_stage,5_gplace,$(TOP_RESULTS)/4_pdn.odb $(TOP_LOAD) flow/top/place.tcl,\
	  $(TOP_ROUTE) flow/top/place.tcl)
	$(call top_stage,6_stitch,$(TOP_RESULTS)/5_gplace.odb $(TOP_PART_CHAINS) $(TOP_LOAD) flow/top/scan_stitch.tcl,\
	  $(TOP_ROUTE) flow/top/scan_stitch.tcl)
	$(call top_stage,7_place,$(TOP_RESULTS)/6_stitch.odb $(TOP_LOAD) flow/top/detail_place.tcl,\
	  $(TOP_ROUTE) flow/top/detail_place.tcl)

# ----------------------------------------------------------------------------
# Clock trees, routing and fill
# ----------------------------------------------------------------------------

top-cts: top-place
	$(call top_stage,8_cts,$(TOP_RESULTS)/7_place.odb $(TOP_LOAD) flow/top/cts.tcl flow/top/hold_nets.tcl,\
	  $(TOP_ROUTE) flow/top/cts.tcl)

top-route: top-cts
	$(call top_stage,9_groute,$(TOP_RESULTS)/8_cts.odb $(TOP_LOAD) flow/top/global_route.tcl flow/top/hold_nets.tcl,\
	  $(TOP_ROUTE) flow/top/global_route.tcl)
	$(call top_stage,10_route,$(TOP_RESULTS)/9_groute.odb $(TOP_LOAD) flow/top/detail_route.tcl,\
	  $(TOP_ROUTE) flow/top/detail_route.tcl)

top-final: top-route
	$(call top_stage,10_fix,$(TOP_RESULTS)/10_route.odb $(TOP_LOAD) flow/top/names.tcl flow/top/route_fix.tcl flow/reroute.tcl,\
	  $(TOP_ROUTE) flow/top/route_fix.tcl)
	$(call top_stage,10_eco,$(TOP_RESULTS)/10_fix.odb $(TOP_LOAD) flow/top/slvt.tcl flow/top/eco.tcl flow/top/eco_apply.tcl scripts/flat_spef.tcl,\
	  $(TOP_ROUTE) flow/top/eco.tcl && $(TOP_ROUTE) flow/top/eco_apply.tcl)
	$(call top_stage,10_links,$(TOP_RESULTS)/10_eco.odb flow/top/rails.tcl flow/top/free_columns.py flow/top/rail_links.tcl,\
	  $(TOP_ROUTE) flow/top/rail_links.tcl)
	$(call top_stage,11_final,$(TOP_RESULTS)/10_links.odb $(TOP_LOAD) flow/top/slvt.tcl flow/top/names.tcl flow/top/final.tcl,\
	  $(TOP_ROUTE) flow/top/final.tcl)
	$(call top_stage,11_spef,$(TOP_RESULTS)/11_final.odb $(TOP_LOAD) flow/top/spef.tcl scripts/flat_spef.tcl,\
	  $(TOP_ROUTE) flow/top/spef.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout with the platform's layer map. The LEF paths of the run-time
# technology file count from the DEF's folder. The SRAM has no layout in the
# kit, and without a partition GDS the partition stays a black box of its
# abstract.
TOP_GDS_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_PART_LEF)
TOP_GDS_IN   = $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
               $(TOP_PART_GDS)

top-gds: top-final
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_SCRATCH)/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_RESULTS)
	$(call top_stage,12_gds,$(TOP_RESULTS)/11_final.def $(TOP_GDS_IN) $(TOP_SCRATCH)/klayout.lyt,\
	  env GDS_ALLOW_EMPTY='fakeregfile.*$(if $(TOP_PART_GDS),,|tm_part)' taskset -c $(TOP_CPUS) klayout -zz \
	  -rd design_name=lairg_tm -rd in_def=$(TOP_RESULTS)/11_final.def -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file= -rd out_file=$(TOP_RESULTS)/lairg_tm.gds -rd tech_file=$(TOP_SCRATCH)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
