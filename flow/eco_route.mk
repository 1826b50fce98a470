# ============================================================================
# eco_route.mk : ECO route stage and its trial on copies of A's databases
# ============================================================================

# The stage is flow/eco_route.tcl, run through the eco_route macro below. Its
# trial copies A's final partition and top, puts a BUFx2 in front of the
# loads off the worst setup path of one net and upsizes that net's driver,
# reroutes, and compares extracted timing before and after. It reads the
# databases and writes only under ECO_TRIAL, and runs one level at a time.
# eco-route-trial-signoff takes the partition trial on to the files that
# signoff/eco_route_trial.toml reads.

ECO_TRIAL        ?= build/eco_route_trial
ECO_CPUS         ?= 11-14
ECO_THREADS      ?= 4
ECO_PART_BUILD   ?= build/tm_part
ECO_PART_DB      ?= $(ECO_PART_BUILD)/11_final.odb
ECO_TOP_DB       ?= build/lairg_tm/11_final.odb
ECO_TOP_VIEWS    ?= $(ECO_PART_BUILD)/views

ECO_PART_ENV = FLOW_HOME=$(FLOW_HOME) BUILD=$(ECO_PART_BUILD) THREADS=$(ECO_THREADS)
ECO_TOP_ENV  = FLOW_HOME=$(FLOW_HOME) TOP_RESULTS=$(ECO_TRIAL)/top TOP_THREADS=$(ECO_THREADS) THREADS=$(ECO_THREADS) \
               TOP_PART_VIEWS=$(ECO_TOP_VIEWS) TOP_PART_LEF=$(ECO_TOP_VIEWS)/tm_part.lef \
               TOP_PART_CHAINS=$(ECO_PART_BUILD)/scan_chains.txt
ECO_OPENROAD = taskset -c $(ECO_CPUS) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# $(call eco_route,ENVIRONMENT,INPUT,OUTPUT,NETS,PREFIX) reroutes the nets of
# the file NETS on INPUT into OUTPUT, with reports under PREFIX. The router
# cannot clear a marker against a held wire, so a check in a fresh session
# reads the box of the rerouted wires, and up to two further runs reroute
# the nets of each marker at a rerouted wire, the rest held. PREFIX_nets.txt
# gathers every run's nets and PREFIX_wires_after.txt holds the last run's
# wires, so check_reroute.tcl judges the whole reroute against INPUT.
define eco_route
	env $(1) ECO_ROUTE_INPUT=$(2) ECO_ROUTE_OUTPUT=$(3) ECO_ROUTE_NETS=$(4) ECO_ROUTE_REPORTS=$(5) \
	  $(ECO_OPENROAD) flow/eco_route.tcl > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }; \
	for pass in 2 3 4; do \
	  env $(1) ECO_ROUTE_INPUT=$(3) ECO_ROUTE_NETS=$(5)_nets.txt ECO_ROUTE_CHECK=$(5)_check$${pass}.txt \
	    $(ECO_OPENROAD) flow/eco_route.tcl > $(5)_check$${pass}.log 2>&1 || { tail -20 $(5)_check$${pass}.log; exit 1; }; \
	  grep -h "^eco route check" $(5)_check$${pass}.log; \
	  if [ ! -s $(5)_check$${pass}.txt ] || [ $${pass} = 4 ]; then break; fi; \
	  env $(1) ECO_ROUTE_INPUT=$(3) ECO_ROUTE_OUTPUT=$(3) ECO_ROUTE_NETS=$(5)_check$${pass}.txt \
	    ECO_ROUTE_REPORTS=$(5)_pass$${pass} $(ECO_OPENROAD) flow/eco_route.tcl > $(5)_pass$${pass}.log 2>&1 \
	    || { tail -20 $(5)_pass$${pass}.log; exit 1; }; \
	  grep -h "^reroute:" $(5)_pass$${pass}.log; \
	  sed "s/\tlisted$$/\tat a checker marker, run $${pass}/" $(5)_pass$${pass}_nets.txt >> $(5)_nets.txt; \
	  cp $(5)_pass$${pass}_wires_after.txt $(5)_wires_after.txt; \
	done
endef

# $(call eco_trial,LEVEL,ENVIRONMENT,DATABASE) runs the trial of one level
# in $(ECO_TRIAL)/LEVEL
define eco_trial
	@set -e; out=$(ECO_TRIAL)/$(1); rm -rf $$out; mkdir -p $$out; cp $(3) $$out/input.odb; \
	trial="env $(2) ECO_TRIAL_TARGET=$$out/target.txt"; \
	echo "eco trial $(1): timing before"; \
	$$trial ECO_TRIAL_STEP=timing ECO_TRIAL_LABEL=before ECO_TRIAL_DB=$$out/input.odb \
	  ECO_TRIAL_SPEF=$$out/before.spef ECO_TRIAL_REPORT=$$out/before_paths.rpt \
	  $(ECO_OPENROAD) flow/eco_trial.tcl > $$out/before.log 2>&1 || { tail -20 $$out/before.log; exit 1; }; \
	echo "eco trial $(1): change"; \
	$$trial ECO_TRIAL_STEP=change ECO_TRIAL_DB=$$out/input.odb ECO_TRIAL_OUTPUT=$$out/changed.odb \
	  ECO_TRIAL_NETS=$$out/changed_nets.txt \
	  $(ECO_OPENROAD) flow/eco_trial.tcl > $$out/change.log 2>&1 || { tail -20 $$out/change.log; exit 1; }; \
	echo "eco trial $(1): route"; \
	start=$$(date +%s); \
	$(call eco_route,$(2),$$out/changed.odb,$$out/routed.odb,$$out/changed_nets.txt,$$out/reroute) \
	  > $$out/route_passes.log; \
	echo "eco trial $(1): route done in $$(( $$(date +%s) - start )) s" | tee $$out/route_time.txt; \
	echo "eco trial $(1): timing after"; \
	$$trial ECO_TRIAL_STEP=timing ECO_TRIAL_LABEL=after ECO_TRIAL_DB=$$out/routed.odb \
	  ECO_TRIAL_SPEF=$$out/after.spef ECO_TRIAL_REPORT=$$out/after_paths.rpt \
	  ECO_TRIAL_REROUTED=$$out/reroute_nets.txt ECO_TRIAL_DRC=$$out/after_drc.rpt \
	  $(ECO_OPENROAD) flow/eco_trial.tcl > $$out/after.log 2>&1 || { tail -20 $$out/after.log; exit 1; }; \
	echo "eco trial $(1): markers before the change"; \
	$$trial ECO_TRIAL_STEP=markers ECO_TRIAL_LABEL=before ECO_TRIAL_DB=$$out/input.odb \
	  ECO_TRIAL_BOX=$$out/after_drc.box ECO_TRIAL_DRC=$$out/before_drc.rpt \
	  $(ECO_OPENROAD) flow/eco_trial.tcl > $$out/markers.log 2>&1 || { tail -20 $$out/markers.log; exit 1; }; \
	grep -h -E "^eco trial|^reroute:" $$out/before.log $$out/change.log $$out/reroute.log $$out/after.log \
	  $$out/markers.log $$out/route_time.txt > $$out/summary.txt; \
	grep -h "DRT-0157" $$out/reroute.log >> $$out/summary.txt; \
	cat $$out/route_passes.log >> $$out/summary.txt; \
	cat $$out/summary.txt; \
	tclsh scripts/check_reroute.tcl $$out/reroute_wires_before.txt $$out/reroute_wires_after.txt \
	  $$out/reroute_nets.txt > $$out/check.log || { cat $$out/check.log; exit 1; }; \
	cat $$out/check.log | tee -a $$out/summary.txt; \
	sed 1d $$out/reroute_nets.txt > $$out/reroute_nets_bad.txt; \
	if tclsh scripts/check_reroute.tcl $$out/reroute_wires_before.txt $$out/reroute_wires_after.txt \
	  $$out/reroute_nets_bad.txt > $$out/check_bad.log; then \
	  echo "eco trial $(1): the check passed a list without the net $$(head -1 $$out/reroute_nets.txt | cut -f1)"; exit 1; \
	fi; \
	echo "eco trial $(1): bad case, $$(cat $$out/check_bad.log)" | tee -a $$out/summary.txt
endef

.PHONY: eco-route-trial eco-route-trial-part eco-route-trial-top
eco-route-trial-part:
	$(call eco_trial,tm_part,$(ECO_PART_ENV),$(ECO_PART_DB))

eco-route-trial-top:
	$(call eco_trial,top,$(ECO_TOP_ENV),$(ECO_TOP_DB))

eco-route-trial: eco-route-trial-part eco-route-trial-top

# ----------------------------------------------------------------------------
# Partition trial through B's stages after the route
# ----------------------------------------------------------------------------

# Extraction, hold and setup repair, fill with the final files, and GDS, on
# the routed trial, for signoff/eco_route_trial.toml. The repair's nets go
# through the ECO route, as they will in the release 1.1 stage, because a
# plain detailed route from a fresh session sweeps the whole partition.
# eco/final.tcl names its files after B, so they are renamed.
ECO_STAGES     := $(ECO_TRIAL)/tm_part/stages
ECO_STAGES_ENV  = FLOW_HOME=$(FLOW_HOME) BUILD=$(ECO_STAGES) THREADS=$(ECO_THREADS)

# $(call eco_stage,NAME,ENVIRONMENT,SCRIPT) runs one stage, logged in
# $(ECO_STAGES)/logs/NAME.log
define eco_stage
	echo "eco trial stages: $(1)"; \
	env $(ECO_STAGES_ENV) $(2) $(ECO_OPENROAD) $(3) > $(ECO_STAGES)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_STAGES)/logs/$(1).log; exit 1; };
endef

.PHONY: eco-route-trial-signoff
eco-route-trial-signoff:
	@set -e; out=$(ECO_STAGES); test -f $(ECO_TRIAL)/tm_part/routed.odb; \
	rm -rf $$out; mkdir -p $$out/logs; ln -s $(abspath $(PART_BUILD))/lib $$out/lib; \
	cp $(ECO_TRIAL)/tm_part/routed.odb $$out/2_route.odb; \
	$(call eco_stage,extract,EXTRACT_DB=2_route.odb,eco/extract.tcl) \
	$(call eco_stage,repair,ECO_REPAIR_NETS=$$out/repair_nets.txt,flow/eco_route_trial_repair.tcl) \
	echo "eco trial stages: route"; start=$$(date +%s); \
	$(call eco_route,$(ECO_STAGES_ENV),$$out/3_repair_placed.odb,$$out/3_repair.odb,$$out/repair_nets.txt,$$out/reroute) \
	  > $$out/route_passes.log; \
	echo "eco trial stages: route done in $$(( $$(date +%s) - start )) s" > $$out/route_time.txt; \
	$(call eco_stage,final,,eco/final.tcl) \
	for suffix in def v spef; do mv $$out/tm_part_b.$$suffix $$out/$(PART).$$suffix; done; \
	echo "eco trial stages: gds"; \
	lefs=""; for lef in $(GDS_LEFS); do lefs="$$lefs<lef-files>$$(realpath --relative-to=$$out $$lef)</lef-files>"; done; \
	sed -e "s|<lef-files>.*</lef-files>|$$lefs|" -e "s|<base-path>.*</base-path>|<base-path>$(PLATFORM)/KLayout/</base-path>|" \
	  $(PLATFORM)/KLayout/asap7.lyt > $$out/klayout.lyt; \
	klayout -zz -rd tech_file=$$out/klayout.lyt -rd in_def=$$out/$(PART).def -rd design=$(PART) \
	  -rd cell_gds="$(GDS_CELLS)" -rd empty_cells=fakeregfile_128x64 -rd out_gds=$$out/$(PART).gds \
	  -r flow/stream_gds.py > $$out/logs/gds.log 2>&1 || { tail -20 $$out/logs/gds.log; exit 1; }; \
	{ for stage in extract final; do \
	    awk -v stage=$$stage '/^(slow|fast) corner/ { corner = $$1 } /^core_clk/ { print stage " " corner ": " $$0 }' \
	      $$out/logs/$$stage.log; \
	  done; \
	  grep -h -E "^repair|RSZ-00(32|46|43)" $$out/logs/repair.log; \
	  grep -h -E "^reroute:|DRT-0157" $$out/reroute.log; cat $$out/route_passes.log $$out/route_time.txt; } > $$out/summary.txt; \
	if [ -f $$out/reroute_nets.txt ]; then \
	  tclsh scripts/check_reroute.tcl $$out/reroute_wires_before.txt $$out/reroute_wires_after.txt \
	    $$out/reroute_nets.txt >> $$out/summary.txt || { cat $$out/summary.txt; exit 1; }; \
	fi; \
	cat $$out/summary.txt
