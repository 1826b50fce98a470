# ============================================================================
# view_check.mk : the top's Liberty view against its own timing
# ============================================================================

VIEW_CHECK           := build/checks/view_check
VIEW_CHECK_RESULTS   ?= $(TOP_RESULTS)
VIEW_CHECK_VIEWS     ?= $(VIEW_CHECK_RESULTS)/views
VIEW_CHECK_TOLERANCE ?= 5
VIEW_CHECK_PORTS     ?= cap_ready cap_valid cap_data* lane_rx_* lane_tx_* apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr

# $(call view_check,CORNER,WORK) times the clock trees as the views see them,
# then the ports in the top's own session, and writes the wrapper netlist
define view_check
	@mkdir -p $(2) $(CHECK_LOGS)
	@for step in clock ports; do \
	  env FLOW_HOME=$(FLOW_HOME) TOP_RESULTS=$(VIEW_CHECK_RESULTS) TOP_THREADS=$(TOP_THREADS) TOP_PART_VIEWS=$(TOP_PART_VIEWS) \
	    VIEW_CORNER=$(1) VIEW_CHECK_WORK=$(2) VIEW_CHECK_STEP=$$step VIEW_CHECK_PORTS="$(VIEW_CHECK_PORTS)" \
	    openroad -no_init -no_splash -exit scripts/view_check_top.tcl > $(2)/top_$${step}_$(1).log 2>&1 \
	    || { echo "FAIL top session: see $(2)/top_$${step}_$(1).log"; tail -5 $(2)/top_$${step}_$(1).log; exit 1; }; \
	done
	@grep -E "^reference" $(2)/top_ports_$(1).log
endef

VIEW_CHECK_RUN = env FLOW_HOME=$(FLOW_HOME) VIEW_CHECK_TOLERANCE=$(VIEW_CHECK_TOLERANCE) sta -no_init -no_splash -exit scripts/view_check_view.tcl

.PHONY: view-check view-check-bad view-check-SS view-check-FF

# Setup and hold of every listed port at both corners
view-check: view-check-SS view-check-FF

view-check-SS view-check-FF: view-check-%:
	$(call view_check,$*,$(VIEW_CHECK)/$*)
	$(call checked,view_check_$*,env VIEW_CORNER=$* VIEW_CHECK_WORK=$(VIEW_CHECK)/$* \
	    VIEW_CHECK_LIB=$(VIEW_CHECK_VIEWS)/lairg_tm_$*.lib $(VIEW_CHECK_RUN))

# The ports at SS with every setup, hold and clock-to-output value of the
# view lowered by 10 ps, which must fail
view-check-bad:
	$(call view_check,SS,$(VIEW_CHECK)/bad)
	$(call fails,view_check_bad,env VIEW_CORNER=SS VIEW_CHECK_WORK=$(VIEW_CHECK)/bad \
	    VIEW_CHECK_LIB=$(VIEW_CHECK_VIEWS)/lairg_tm_SS.lib CHECK_CASE=tests/cases/view_arcs_lowered.tcl $(VIEW_CHECK_RUN))
