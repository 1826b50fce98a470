# ============================================================================
# top.mk : lairg_tm flow through placement
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
TOP_RESULTS   ?= build/lairg_tm
TOP_SCRATCH   ?= build/top_flow
TOP_CPUS      ?= 4-7
TOP_THREADS   ?= 4

TOP_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LIB_NAMES := AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
                 SIMPLE_LVT_SS_nldm_211120
TOP_LIBS      := $(foreach name,$(TOP_LIB_NAMES),$(TOP_SCRATCH)/lib/asap7sc7p5t_$(name).lib) \
                 $(TOP_SCRATCH)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

TOP_RTL       := rtl/tm_pkg.sv $(filter-out rtl/tm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC       := $(wildcard constraints/lairg_tm/*.sdc)

# Partition views from the partition flow, else a stand-in abstract built from
# the partition's latest database or, failing that, its port list
TOP_PART_LEF  ?= $(firstword $(wildcard build/tm_part/views/tm_part.lef) $(TOP_SCRATCH)/tm_part_stand_in.lef)
TOP_PART_LIB  ?= $(firstword $(wildcard build/tm_part/views/tm_part_slow.lib build/tm_part/views/tm_part_SS.lib))
TOP_PART_ODB  ?= $(lastword $(sort $(wildcard build/tm_part/*.odb)))

TOP_ENV = FLOW_HOME=$(FLOW_HOME) TOP_RESULTS=$(TOP_RESULTS) TOP_THREADS=$(TOP_THREADS) \
          TOP_PART_LEF=$(TOP_PART_LEF) TOP_PART_LIB=$(TOP_PART_LIB)
TOP_ROUTE = env $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -no_init -exit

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
	  $(3) > $(TOP_SCRATCH)/$(1).log 2>&1 || { tail -20 $(TOP_SCRATCH)/$(1).log; exit 1; }; \
	  echo "$$key" > $(TOP_RESULTS)/$(1).stamp; \
	fi
endef

.PHONY: top-synth top-abstract top-floorplan top-place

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
# Stand-in partition abstract
# ----------------------------------------------------------------------------

top-abstract: top-synth
ifeq ($(TOP_PART_LEF),$(TOP_SCRATCH)/tm_part_stand_in.lef)
	$(call top_stage,0_abstract,$(TOP_RESULTS)/tm_part.ports.v flow/top/partition_abstract.tcl $(TOP_PART_ODB),\
	  env TOP_PART_ODB=$(TOP_PART_ODB) TOP_PART_PORTS=$(TOP_RESULTS)/tm_part.ports.v $(TOP_ROUTE) \
	  flow/top/partition_abstract.tcl)
endif

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

top-floorplan: top-abstract
	$(call top_stage,2_floorplan,$(TOP_RESULTS)/synth.v $(TOP_PART_LEF) $(TOP_PART_LIB) $(TOP_SDC) \
	  flow/top/load.tcl flow/top/floorplan.tcl,\
	  $(TOP_ROUTE) flow/top/floorplan.tcl)
	$(call top_stage,3_pdn,$(TOP_RESULTS)/2_floorplan.odb flow/top/load.tcl flow/top/pdn.tcl,\
	  $(TOP_ROUTE) flow/top/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

top-place: top-floorplan
	$(call top_stage,4_place,$(TOP_RESULTS)/3_pdn.odb $(TOP_SDC) flow/top/load.tcl flow/top/place.tcl,\
	  $(TOP_ROUTE) flow/top/place.tcl)
