# ============================================================================
# one_shot.mk : release 1.1 one-shot change on copies of the sources
# ============================================================================

ECO1       := build/eco1
ECO1_SRC   := $(ECO1)/src
ECO1_PATCH := $(sort $(wildcard eco/one_shot/*.patch))
ECO1_TB    := $(sort $(wildcard tb/*.sv tb/models/*))

# The patches apply to copies, so that rtl/ and tb/ still build release 1.0.1
$(ECO1)/stamps/src: $(PART_RTL) $(ECO1_TB) $(ECO1_PATCH)
	$(stamp)

$(ECO1_SRC)/applied: $(ECO1)/stamps/src
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCH); do \
	  echo "eco1: $$patch"; \
	  patch -s -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

# The netlist that sign-off's equivalence and RTL checks hold the ECO'd
# partition to. It is not placed: the ECO works on the routed databases.
ECO1_PART := $(ECO1)/tm_part
ECO1_RTL  := $(addprefix $(ECO1_SRC)/,$(PART_RTL))

$(ECO1_PART)/1_synth.v: $(ECO1_SRC)/applied flow/synth.tcl | $(PART_BUILD)/lib/synth_logic.lib $(PART_BUILD)/lib/synth_seq.lib
	@mkdir -p $(ECO1_PART)/logs
	@ln -sfn ../../tm_part/lib $(ECO1_PART)/lib
	@echo "eco1: synth"
	@start=$$(date +%s); RTL_FILES="$(ECO1_RTL)" FLOW_HOME=$(FLOW_HOME) BUILD=$(ECO1_PART) yosys -c flow/synth.tcl \
	  -l $(ECO1_PART)/logs/synth.log > /dev/null 2>&1 || { tail -20 $(ECO1_PART)/logs/synth.log; exit 1; }; \
	  echo "eco1: synth done in $$(( $$(date +%s) - start )) s"

.PHONY: eco1-synth
eco1-synth: $(ECO1_PART)/1_synth.v

# ----------------------------------------------------------------------------
# Gate patch and ECO stages on a routed partition
# ----------------------------------------------------------------------------

ECO1_THREADS := 4
ECO1_CPUS    ?= 11-14
ECO1_TOOLS   := eco/one_shot/gate_patch.py eco/one_shot/taps.py eco/one_shot/netsim.py
ECO1_OPENROAD = taskset -c $(ECO1_CPUS) openroad -no_init -no_splash -threads $(ECO1_THREADS) -exit
ECO_CPUS     = $(ECO1_CPUS)

# $(call eco1_stages,LEVEL,RELEASE_BUILD,RELEASE_DB,RELEASE_NAME) defines the
# stages of one revision in build/eco1/LEVEL
define eco1_stages
$(ECO1)/$(1)/stamps/patch: $(2)/$(4).v $(ECO1_PART)/1_synth.v $(ECO1_TOOLS)
	$$(stamp)
$(ECO1)/$(1)/patch.tcl: $(ECO1)/$(1)/stamps/patch
	@mkdir -p $(ECO1)/$(1)/reports
	@echo "eco1 $(1): gate patch"
	@cd eco/one_shot && python3 gate_patch.py --netlist ../../$(2)/$(4).v --patched ../../$(ECO1_PART)/1_synth.v \
	  --lib ../../$(2)/lib --out ../../$$@ --report ../../$(ECO1)/$(1)/reports/gate_patch.txt > /dev/null \
	  || { tail -5 ../../$(ECO1)/$(1)/reports/gate_patch.txt; exit 1; }

$(ECO1)/$(1)/stamps/apply: $(ECO1)/$(1)/patch.tcl $(3) $(2)/$(4).spef eco/one_shot/apply.tcl $(PART_LOAD)
	$$(stamp)
$(ECO1)/$(1)/1_patch.odb: $(ECO1)/$(1)/stamps/apply
	@echo "eco1 $(1): apply"
	@FLOW_HOME=$(FLOW_HOME) BUILD=$(2) THREADS=$(ECO1_THREADS) ECO1_INPUT=$(3) ECO1_SPEF=$(2)/$(4).spef \
	  ECO1_PATCH=$(ECO1)/$(1)/patch.tcl ECO1_REPORTS=$(ECO1)/$(1)/reports ECO1_NETS=$(ECO1)/$(1)/patch_nets.txt \
	  ECO1_OUTPUT=$$@ $(ECO1_OPENROAD) eco/one_shot/apply.tcl > $(ECO1)/$(1)/apply.log 2>&1 \
	  || { tail -20 $(ECO1)/$(1)/apply.log; exit 1; }

$(ECO1)/$(1)/stamps/route: $(ECO1)/$(1)/1_patch.odb flow/eco_route.tcl flow/reroute.tcl $(PART_LOAD)
	$$(stamp)
$(ECO1)/$(1)/2_route.odb: $(ECO1)/$(1)/stamps/route
	@echo "eco1 $(1): route"
	@start=$$$$(date +%s); \
	$$(call eco_route,FLOW_HOME=$(FLOW_HOME) BUILD=$(2) THREADS=$(ECO1_THREADS),$(ECO1)/$(1)/1_patch.odb,$$@,$(ECO1)/$(1)/patch_nets.txt,$(ECO1)/$(1)/reports/reroute) \
	  > $(ECO1)/$(1)/route_passes.log; \
	echo "eco1 $(1): route done in $$$$(( $$$$(date +%s) - start )) s"; \
	cat $(ECO1)/$(1)/route_passes.log; \
	tclsh scripts/check_reroute.tcl $(ECO1)/$(1)/reports/reroute_wires_before.txt $(ECO1)/$(1)/reports/reroute_wires_after.txt \
	  $(ECO1)/$(1)/reports/reroute_nets.txt > $(ECO1)/$(1)/reroute_check.txt || { cat $(ECO1)/$(1)/reroute_check.txt; rm -f $$@; exit 1; }; \
	cat $(ECO1)/$(1)/reroute_check.txt

$(ECO1)/$(1)/stamps/timing: $(ECO1)/$(1)/2_route.odb $(3) eco/one_shot/timing.tcl $(PART_LOAD)
	$$(stamp)
$(ECO1)/$(1)/timing_after.txt: $(ECO1)/$(1)/stamps/timing
	@echo "eco1 $(1): timing before and after"
	@FLOW_HOME=$(FLOW_HOME) BUILD=$(2) THREADS=$(ECO1_THREADS) ECO1_DB=$(3) ECO1_SPEF_IN=$(2)/$(4).spef ECO1_LABEL=before \
	  ECO1_PATCH=$(ECO1)/$(1)/patch.tcl ECO1_LEAF=$(ECO1)/$(1)/reports/clock_leaf.txt ECO1_TABLE=$(ECO1)/$(1)/timing_before.txt \
	  $(ECO1_OPENROAD) eco/one_shot/timing.tcl > $(ECO1)/$(1)/timing_before.log 2>&1 || { tail -20 $(ECO1)/$(1)/timing_before.log; exit 1; }
	@FLOW_HOME=$(FLOW_HOME) BUILD=$(2) THREADS=$(ECO1_THREADS) ECO1_DB=$(ECO1)/$(1)/2_route.odb ECO1_SPEF_OUT=$(ECO1)/$(1)/2_route.spef \
	  ECO1_LABEL=after ECO1_PATCH=$(ECO1)/$(1)/patch.tcl ECO1_LEAF=$(ECO1)/$(1)/reports/clock_leaf.txt ECO1_TABLE=$$@ \
	  $(ECO1_OPENROAD) eco/one_shot/timing.tcl > $(ECO1)/$(1)/timing_after.log 2>&1 || { tail -20 $(ECO1)/$(1)/timing_after.log; exit 1; }
	@grep "^worst" $(ECO1)/$(1)/timing_before.txt $$@

$(ECO1)/$(1)/stamps/final: $(ECO1)/$(1)/2_route.odb eco/one_shot/final.tcl $(PART_LOAD)
	$$(stamp)
$(ECO1)/$(1)/final.odb $(ECO1)/$(1)/$(PART).def $(ECO1)/$(1)/$(PART).v $(ECO1)/$(1)/$(PART).spef &: $(ECO1)/$(1)/stamps/final
	@echo "eco1 $(1): final"
	@FLOW_HOME=$(FLOW_HOME) BUILD=$(2) THREADS=$(ECO1_THREADS) ECO1_INPUT=$(ECO1)/$(1)/2_route.odb ECO1_OUT=$(ECO1)/$(1) \
	  $(ECO1_OPENROAD) eco/one_shot/final.tcl > $(ECO1)/$(1)/final.log 2>&1 || { tail -20 $(ECO1)/$(1)/final.log; exit 1; }

$(ECO1)/$(1)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $$(dir $$@)
	@lefs=""; for lef in $(GDS_LEFS); do lefs="$$$$lefs<lef-files>$$$$(realpath --relative-to=$(ECO1)/$(1) $$$$lef)</lef-files>"; done; \
	sed -e "s|<lef-files>.*</lef-files>|$$$$lefs|" -e "s|<base-path>.*</base-path>|<base-path>$(PLATFORM)/KLayout/</base-path>|" $$< > $$@

$(ECO1)/$(1)/stamps/gds: $(ECO1)/$(1)/$(PART).def flow/stream_gds.py
	$$(stamp)
$(ECO1)/$(1)/$(PART).gds: $(ECO1)/$(1)/stamps/gds $(ECO1)/$(1)/klayout.lyt
	@echo "eco1 $(1): gds"
	@klayout -zz -rd tech_file=$(ECO1)/$(1)/klayout.lyt -rd in_def=$(ECO1)/$(1)/$(PART).def -rd design=$(PART) \
	    -rd cell_gds="$(GDS_CELLS)" -rd empty_cells=fakeregfile_128x64 -rd out_gds=$$@ \
	    -r flow/stream_gds.py > $(ECO1)/$(1)/gds.log 2>&1 || { tail -20 $(ECO1)/$(1)/gds.log; exit 1; }

$(ECO1)/$(1)/stamps/views: $(ECO1)/$(1)/final.odb $(ECO1)/$(1)/$(PART).spef eco/one_shot/views.tcl flow/view_arcs.tcl \
                           constraints/$(PART)/views.sdc $(PART_LOAD)
	$$(stamp)
$(ECO1)/$(1)/views/$(PART).lef $(foreach corner,$(VIEW_CORNERS),$(ECO1)/$(1)/views/$(PART)_$(corner).lib) &: \
        $(ECO1)/$(1)/stamps/views
	@mkdir -p $(ECO1)/$(1)/views
	@for corner in $(VIEW_CORNERS); do \
	    echo "eco1 $(1): views $$$$corner"; \
	    FLOW_HOME=$(FLOW_HOME) BUILD=$(2) THREADS=$(ECO1_THREADS) ECO1_OUT=$(ECO1)/$(1) VIEW_CORNER=$$$$corner \
	      $(ECO1_OPENROAD) eco/one_shot/views.tcl > $(ECO1)/$(1)/views_$$$$corner.log 2>&1 \
	      || { tail -20 $(ECO1)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	@cp $(ECO1)/$(1)/$(PART).v $(ECO1)/$(1)/$(PART).spef $(ECO1)/$(1)/views/

.PHONY: eco1-$(1)
eco1-$(1): $(ECO1)/$(1)/timing_after.txt $(ECO1)/$(1)/$(PART).gds $(ECO1)/$(1)/views/$(PART).lef
endef

$(eval $(call eco1_stages,tm_part,$(PART_BUILD),$(PART_BUILD)/11_final.odb,tm_part))
$(eval $(call eco1_stages,tm_part_b,$(PART_B_BUILD),$(PART_B_BUILD)/4_final.odb,tm_part_b))

.PHONY: eco1-parts
eco1-parts: eco1-tm_part eco1-tm_part_b

# The patch check must fail on a patch without slot 1's block, and on one
# whose count term comes from _13308_, a partial compare of the release
# netlist that equals slot 0's term in random states (sign-off's equiv
# found it on an earlier patch)
.PHONY: eco1-patch-bad
eco1-patch-bad: $(ECO1)/tm_part/patch.tcl
	@cd eco/one_shot && if python3 gate_patch.py --netlist ../../$(PART_BUILD)/$(PART).v --patched ../../$(ECO1_PART)/1_synth.v \
	  --lib ../../$(PART_BUILD)/lib --out ../../$(ECO1)/tm_part/patch_bad.tcl --report ../../$(ECO1)/tm_part/reports/gate_patch_bad.txt \
	  --drop eco1_slot0_hit > /dev/null; then echo "eco1: the patch check passed a patch without eco1_slot0_hit"; exit 1; \
	else echo "eco1: bad case, $$(tail -1 ../../$(ECO1)/tm_part/reports/gate_patch_bad.txt)"; fi
	@cd eco/one_shot && if python3 gate_patch.py --netlist ../../$(PART_BUILD)/$(PART).v --patched ../../$(ECO1_PART)/1_synth.v \
	  --lib ../../$(PART_BUILD)/lib --out ../../$(ECO1)/tm_part/patch_bad.tcl --report ../../$(ECO1)/tm_part/reports/gate_patch_bad.txt \
	  --tap count_hit_n=_13308_ > /dev/null; then echo "eco1: the patch check passed slot 0's count term from a partial compare"; exit 1; \
	else echo "eco1: bad case, $$(tail -1 ../../$(ECO1)/tm_part/reports/gate_patch_bad.txt)"; fi

# ----------------------------------------------------------------------------
# Tops reassembled with the ECO'd partition
# ----------------------------------------------------------------------------

# The top keeps its release 1.0.1 database: the partition's abstract must be
# the release one to the byte, so that no top cell, pin or wire can move. Only
# the GDS is streamed again, with the new partition layout.
ECO1_TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ECO1_TOP_GDS  := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# $(call eco1_top,LEVEL,TOP_RESULTS,PART_LEVEL,RELEASE_VIEWS)
define eco1_top
$(ECO1)/$(1)/stamps/top: $(2)/11_final.odb $(2)/11_final.def $(ECO1)/$(3)/views/$(PART).lef $(4)/$(PART).lef \
                         $(ECO1)/$(3)/$(PART).gds
	$$(stamp)
$(ECO1)/$(1)/$(1).gds: $(ECO1)/$(1)/stamps/top
	@mkdir -p $(ECO1)/$(1)
	@cmp -s $(ECO1)/$(3)/views/$(PART).lef $(4)/$(PART).lef \
	  || { echo "eco1 $(1): the partition abstract differs from release 1.0.1"; exit 1; }
	@cp $(2)/11_final.odb $(2)/11_final.def $(2)/11_final.v $(2)/lairg_tm.spef $(ECO1)/$(1)/
	@echo "eco1 $(1): gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO1)/$(1)/klayout.lyt --lef-files $(ECO1_TOP_LEFS) $(ECO1)/$(3)/views/$(PART).lef \
	  --reference-dir $(ECO1)/$(1) > /dev/null
	@env GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=lairg_tm -rd in_def=$(ECO1)/$(1)/11_final.def \
	  -rd in_files="$(ECO1_TOP_GDS) $(ECO1)/$(3)/$(PART).gds" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(ECO1)/$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO1)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(ECO1)/$(1)/gds.log; exit 1; }

.PHONY: eco1-$(1)
eco1-$(1): $(ECO1)/$(1)/$(1).gds
endef

$(eval $(call eco1_top,lairg_tm,$(TOP_RESULTS),tm_part,$(TOP_PART_REAL)))
$(eval $(call eco1_top,lairg_tm_b,$(TOPB_RESULTS),tm_part_b,$(TOPB_VIEWS)))

# ----------------------------------------------------------------------------
# Own checks on the release 1.1 levels
# ----------------------------------------------------------------------------

# The release checks, run on the ECO'd partitions, the reassembled tops and
# the patched RTL, with their logs in build/checks_eco1
ECO1_CHECKS_A = CHECKS=build/checks_eco1 PART_CHECK_DB=$(ECO1)/tm_part/final.odb PART_NETLIST=$(ECO1)/tm_part/tm_part.v \
                PART_SPEF=$(ECO1)/tm_part/tm_part.spef TOP_CHECK_DB=$(ECO1)/lairg_tm/11_final.odb \
                XCHECK_DESIGN=designs/lairg_tm_eco1.json
ECO1_CHECKS_B = CHECKS=build/checks_eco1 PARTB_CHECK_DB=$(ECO1)/tm_part_b/final.odb PARTB_NETLIST=$(ECO1)/tm_part_b/tm_part.v \
                PARTB_SPEF=$(ECO1)/tm_part_b/tm_part.spef TOPB_CHECK_DB=$(ECO1)/lairg_tm_b/11_final.odb

.PHONY: checks-eco1 checks-eco1-b
checks-eco1: eco1-src
	$(MAKE) -k checks $(ECO1_CHECKS_A)

checks-eco1-b:
	$(MAKE) -k checks-b $(ECO1_CHECKS_B)

# ----------------------------------------------------------------------------
# Hand-off views of the release 1.1 levels
# ----------------------------------------------------------------------------

# As release 1.0.1's, in build/handoff_eco1. The top's views are written
# again, since they carry the partition's timing.
.PHONY: handoff-eco1 $(addprefix handoff-eco1-,tm_part tm_part_b lairg_tm lairg_tm_b)
handoff-eco1: $(addprefix handoff-eco1-,tm_part tm_part_b lairg_tm lairg_tm_b)
handoff-eco1 handoff-eco1-%: HANDOFF := build/handoff_eco1

# $(call eco1_part_handoff,LEVEL)
define eco1_part_handoff
handoff-eco1-$(1): eco1-$(1)
	@mkdir -p $$(HANDOFF)/$(1)
	@cp $(ECO1)/$(1)/$(PART).gds $(ECO1)/$(1)/views/* $$(HANDOFF)/$(1)/
	$$(call handoff_files,$(1),$(ECO1)/$(1)/final.odb,$(ECO1)/$(1)/$(PART).spef,constraints/tm_part,$(SRAM_LIB))
endef

# $(call eco1_top_handoff,LEVEL,PART_LEVEL)
define eco1_top_handoff
handoff-eco1-$(1): eco1-$(1)
	@mkdir -p $(ECO1)/$(1)/views $$(HANDOFF)/$(1)
	@for corner in SS TT FF; do \
	  env FLOW_HOME=$(FLOW_HOME) TOP_RESULTS=$(ECO1)/$(1) TOP_THREADS=$(TOP_THREADS) TOP_PART_VIEWS=$(ECO1)/$(2)/views \
	    VIEW_CORNER=$$$$corner openroad -no_init -exit flow/top/views.tcl > $(ECO1)/$(1)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(ECO1)/$(1)/views_$$$$corner.log; exit 1; }; \
	done
	@cp $(ECO1)/$(1)/$(1).gds $(ECO1)/$(1)/lairg_tm.spef $(ECO1)/$(1)/views/* $$(HANDOFF)/$(1)/
	@cp $(ECO1)/$(1)/11_final.v $$(HANDOFF)/$(1)/lairg_tm.v
	$$(call handoff_files,$(1),$(ECO1)/$(1)/11_final.odb,$(ECO1)/$(1)/lairg_tm.spef,constraints/lairg_tm,$(ECO1)/$(2)/views/tm_part_SS.lib)
endef

$(eval $(call eco1_part_handoff,tm_part))
$(eval $(call eco1_part_handoff,tm_part_b))
$(eval $(call eco1_top_handoff,lairg_tm,tm_part))
$(eval $(call eco1_top_handoff,lairg_tm_b,tm_part_b))
