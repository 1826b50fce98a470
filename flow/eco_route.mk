# ============================================================================
# eco_route.mk : ECO route stage and its trial on copies of A's databases
# ============================================================================

# The stage is flow/eco_route.tcl. Its trial copies A's final partition and
# top, puts a BUFx2 in front of the loads off the worst setup path of one
# net and upsizes that net's driver, reroutes, and compares extracted timing
# before and after. It reads the databases and writes only under
# ECO_TRIAL, and runs one level at a time.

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
	env $(2) ECO_ROUTE_INPUT=$$out/changed.odb ECO_ROUTE_OUTPUT=$$out/routed.odb ECO_ROUTE_NETS=$$out/changed_nets.txt \
	  ECO_ROUTE_REPORTS=$$out/reroute $(ECO_OPENROAD) flow/eco_route.tcl > $$out/route.log 2>&1 \
	  || { tail -20 $$out/route.log; exit 1; }; \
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
	grep -h -E "^eco trial|^reroute:" $$out/before.log $$out/change.log $$out/route.log $$out/after.log \
	  $$out/markers.log $$out/route_time.txt > $$out/summary.txt; \
	grep -h "DRT-0157" $$out/route.log >> $$out/summary.txt; \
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
