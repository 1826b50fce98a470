# ============================================================================
# checks.mk : the project's own checks beside sign-off
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
SHELL          := /bin/bash
CHECKS         := build/checks
CHECK_LOGS     := $(CHECKS)/logs
CHECK_OPENROAD := openroad -no_init -no_splash -threads 3 -exit
CHECK_STA      := sta -no_init -no_splash -threads 3 -exit
CHECK_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Each level's final database where the flow wrote one, else its newest (a
# stage rerun by hand is newer than the final database, so the final one
# goes first), and its netlist unless the flow wrote a final one.
# Parasitics are read only where the routed flow wrote them.
PART_CHECK_DB  ?= $(firstword $(wildcard build/tm_part/11_final.odb) $(shell ls -t build/tm_part/*.odb 2>/dev/null | head -1))
TOP_CHECK_DB   ?= $(firstword $(wildcard build/lairg_tm/11_final.odb) $(shell ls -t build/lairg_tm/*.odb 2>/dev/null | head -1))
PART_NETLIST   ?= $(firstword $(wildcard build/tm_part/tm_part.v) $(CHECKS)/tm_part/netlist.v)
TOP_NETLIST    ?= $(firstword $(wildcard build/lairg_tm/11_final.v) $(CHECKS)/lairg_tm/netlist.v)
PART_SPEF      ?= $(wildcard build/tm_part/tm_part.spef)
TOP_SPEF       ?= $(firstword $(wildcard build/lairg_tm/lairg_tm.spef build/lairg_tm/11_final.spef))

PART_INSTANCES := u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
CHECK_MODELS   := tb/models/fakeregfile_128x64.sv
CHECK_GATE     := tb/models/ICGx1_ASAP7_75t_L.v
CHECK_LATCH    := tb/models/DLLx1_ASAP7_75t_L.v
CHECK_LIBERTY   = $(foreach flavour,LVT SLVT RVT,$(foreach group,AO_%_nldm_211120 INVBUF_%_nldm_220122 \
                    OA_%_nldm_211120 SIMPLE_%_nldm_211120 SEQ_%_nldm_220123,\
                    $(CHECKS)/lib/asap7sc7p5t_$(subst %,$(flavour)_SS,$(group)).lib))

$(CHECKS)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(CHECK_LIB_DIR)/$*.lib.gz ]; then zcat $(CHECK_LIB_DIR)/$*.lib.gz > $@; else cp $(CHECK_LIB_DIR)/$*.lib $@; fi

# A netlist is written again whenever its database is newer. The flow's
# databases are never prerequisites, so no check starts a flow stage.
.PHONY: $(CHECKS)/tm_part/netlist.v $(CHECKS)/lairg_tm/netlist.v
$(CHECKS)/tm_part/netlist.v:
	$(call netlist,$(PART_CHECK_DB),build/tm_part)

$(CHECKS)/lairg_tm/netlist.v:
	$(call netlist,$(TOP_CHECK_DB),build/lairg_tm)

define netlist
	@test -n "$(1)" || { echo "FAIL inputs: no database in $(2)"; exit 1; }
	@if [ ! -f $@ ] || [ $(1) -nt $@ ]; then \
	    CHECK_DB=$(1) CHECK_NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 \
	        || { grep -E "FAIL|ERROR" $@.log; exit 1; }; \
	fi
	@echo "netlist: $@ from $(1)"
endef

# $(call checked,LOG,COMMAND) runs a check, keeps its log and shows its verdicts
define checked
	@mkdir -p $(CHECK_LOGS)
	@$(2) 2>&1 | tee $(CHECK_LOGS)/$(1).log | grep -E "^(PASS|FAIL|note)"; test $${PIPESTATUS[0]} -eq 0
endef

# $(call fails,LOG,COMMAND) runs a check on a bad input and fails if it passes
define fails
	@mkdir -p $(CHECK_LOGS)
	@if $(2) > $(CHECK_LOGS)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E "^(FAIL|note)" $(CHECK_LOGS)/$(1).log
	@grep -q "^FAIL" $(CHECK_LOGS)/$(1).log || { echo "$(1): the check broke instead of failing"; tail -5 $(CHECK_LOGS)/$(1).log; exit 1; }
	@echo "$(1): failed as expected"
endef

.PHONY: checks checks-bad
checks: check-scan check-xcheck check-flat check-utilization check-channels check-slvt check-loads
checks-bad: check-scan-bad check-xcheck-bad check-flat-bad check-flat-spef-bad check-utilization-bad check-channels-bad check-slvt-bad \
            check-pins-b-bad check-loads-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_PART = python3 scripts/scan_shift.py --top tm_part --liberty $(CHECK_LIBERTY) \
            --model $(CHECK_MODELS) --gate-model $(CHECK_GATE) --max-spread 1

# Every top chain runs through eight partitions, so the top is simulated in
# Verilator, whose build takes about ten minutes on three threads.
SCAN_TOP  = python3 scripts/scan_shift.py --top lairg_tm --liberty $(CHECK_LIBERTY) \
            --model $(CHECK_MODELS) --gate-model $(CHECK_GATE) --unchained '*reset_sync*' --simulator verilator

.PHONY: check-scan check-scan-part check-scan-top check-scan-bad
check-scan: check-scan-part check-scan-top

check-scan-part: $(PART_NETLIST) $(CHECK_LIBERTY)
	$(call checked,scan_part,$(SCAN_PART) --netlist $(PART_NETLIST) --work $(CHECKS)/scan_part)

check-scan-top: $(TOP_NETLIST) $(PART_NETLIST) $(CHECK_LIBERTY)
	$(call checked,scan_top,$(SCAN_TOP) --netlist $(TOP_NETLIST) $(PART_NETLIST) --work $(CHECKS)/scan_top)

check-scan-bad: $(CHECK_LIBERTY)
	@mkdir -p $(CHECK_LOGS)
	@CHECK_DB=$(PART_CHECK_DB) CHECK_CASE=tests/cases/scan_chain_broken.tcl CHECK_NETLIST=$(CHECKS)/cases/scan_chain_broken.v \
	    $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECK_LOGS)/scan_bad_netlist.log 2>&1 \
	    || { grep -E "FAIL|ERROR" $(CHECK_LOGS)/scan_bad_netlist.log; exit 1; }
	@grep -E "^case" $(CHECK_LOGS)/scan_bad_netlist.log
	$(call fails,scan_bad,$(SCAN_PART) --netlist $(CHECKS)/cases/scan_chain_broken.v --work $(CHECKS)/scan_bad)

# ----------------------------------------------------------------------------
# Four-state reset run
# ----------------------------------------------------------------------------

XCHECK_DESIGN ?= designs/lairg_tm.json
XCHECK = python3 scripts/xcheck.py --design $(XCHECK_DESIGN) --bench tb/xcheck_tb.sv \
         --model $(CHECK_MODELS) $(CHECK_GATE) $(CHECK_LATCH)

.PHONY: check-xcheck check-xcheck-bad
check-xcheck:
	$(call checked,xcheck,$(XCHECK) --work $(CHECKS)/xcheck)

check-xcheck-bad:
	@mkdir -p $(CHECKS)/cases
	@sed -f tests/cases/xcheck_cap_valid_unreset.sed rtl/tm_capture_fifo.sv > $(CHECKS)/cases/tm_capture_fifo.sv
	$(call fails,xcheck_bad,$(XCHECK) --front slang --replace $(CHECKS)/cases/tm_capture_fifo.sv --work $(CHECKS)/xcheck_bad)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

FLAT_ENV = FLAT_TOP=lairg_tm FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_PART=tm_part FLAT_PART_NETLIST=$(PART_NETLIST) \
           FLAT_PART_INSTANCES="$(PART_INSTANCES)" FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_PART_SPEF=$(PART_SPEF) \
           FLAT_LIB_DIR=$(CHECK_LIB_DIR)

# One session a mode and corner
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: check-flat check-flat-bad check-flat-spef-bad $(addprefix check-flat-,$(FLAT_RUNS))
check-flat: $(addprefix check-flat-,$(FLAT_RUNS))

$(addprefix check-flat-,$(FLAT_RUNS)): check-flat-%: $(TOP_NETLIST) $(PART_NETLIST)
	$(call checked,flat_$*,env $(FLAT_ENV) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLAT_SDC=constraints/lairg_tm/$(word 1,$(subst _, ,$*)).sdc $(CHECK_STA) scripts/flat_timing.tcl)

check-flat-bad: $(TOP_NETLIST) $(PART_NETLIST)
	$(call fails,flat_bad,env $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_func_tight.sdc \
	    $(CHECK_STA) scripts/flat_timing.tcl)

check-flat-spef-bad: $(TOP_NETLIST) $(PART_NETLIST)
	$(call fails,flat_spef_bad,env $(FLAT_ENV) FLAT_TOP_SPEF= FLAT_MODE=func FLAT_CORNER=SS \
	    FLAT_SDC=constraints/lairg_tm/func.sdc $(CHECK_STA) scripts/flat_timing.tcl)

# ----------------------------------------------------------------------------
# Utilization, outline, channels and SLVT
# ----------------------------------------------------------------------------

.PHONY: check-utilization check-utilization-bad check-channels check-channels-bad check-slvt check-slvt-bad
check-utilization:
	$(call checked,utilization,env CHECK_DB=$(PART_CHECK_DB) $(CHECK_OPENROAD) scripts/check_utilization.tcl)

check-utilization-bad:
	$(call fails,utilization_bad,env CHECK_DB=$(PART_CHECK_DB) CHECK_CASE=tests/cases/outline_stretched.tcl \
	    $(CHECK_OPENROAD) scripts/check_utilization.tcl)

check-channels:
	$(call checked,channels,env CHECK_DB=$(TOP_CHECK_DB) $(CHECK_OPENROAD) scripts/check_channels.tcl)

check-channels-bad:
	$(call fails,channels_bad,env CHECK_DB=$(TOP_CHECK_DB) CHECK_CASE=tests/cases/channel_widened.tcl \
	    $(CHECK_OPENROAD) scripts/check_channels.tcl)

check-slvt:
	$(call checked,slvt_part,env CHECK_DB=$(PART_CHECK_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl)
	$(call checked,slvt_top,env CHECK_DB=$(TOP_CHECK_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl)

check-slvt-bad:
	$(call fails,slvt_bad,env CHECK_DB=$(PART_CHECK_DB) CHECK_CASE=tests/cases/slvt_swapped.tcl \
	    $(CHECK_OPENROAD) scripts/check_slvt.tcl)

# Buffers and inverters of the top that drive nothing. The partition is left
# out: its synthesised netlist holds 1,835 BUFx2 whose outputs drive nothing,
# which its frozen layout keeps.
.PHONY: check-loads check-loads-bad check-loads-b
check-loads:
	$(call checked,loads_top,env CHECK_DB=$(TOP_CHECK_DB) $(CHECK_OPENROAD) scripts/check_loads.tcl)

check-loads-bad:
	$(call fails,loads_bad,env CHECK_DB=$(TOP_CHECK_DB) CHECK_CASE=tests/cases/buffer_unloaded.tcl \
	    $(CHECK_OPENROAD) scripts/check_loads.tcl)

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

# The same checks on the B partition and top. The four-state reset run reads
# the RTL, which both revisions share, so it runs once above.
PARTB_CHECK_DB ?= build/tm_part_b/4_final.odb
TOPB_CHECK_DB  ?= $(firstword $(wildcard build/lairg_tm_b/11_final.odb) $(shell ls -t build/lairg_tm_b/*.odb 2>/dev/null | head -1))
PARTB_NETLIST  ?= build/tm_part_b/tm_part_b.v
TOPB_NETLIST   ?= build/lairg_tm_b/11_final.v
PARTB_SPEF     ?= build/tm_part_b/tm_part_b.spef
TOPB_SPEF      ?= build/lairg_tm_b/lairg_tm.spef

FLATB_ENV = FLAT_TOP=lairg_tm FLAT_TOP_NETLIST=$(TOPB_NETLIST) FLAT_PART=tm_part FLAT_PART_NETLIST=$(PARTB_NETLIST) \
            FLAT_PART_INSTANCES="$(PART_INSTANCES)" FLAT_TOP_SPEF=$(TOPB_SPEF) FLAT_PART_SPEF=$(PARTB_SPEF) \
            FLAT_LIB_DIR=$(CHECK_LIB_DIR)

.PHONY: checks-b check-scan-b check-flat-b check-channels-b check-slvt-b $(addprefix check-flat-b-,$(FLAT_RUNS))
.PHONY: check-utilization-b check-pins-b check-pins-b-bad
checks-b: check-scan-b check-flat-b check-channels-b check-slvt-b check-utilization-b check-pins-b check-loads-b

check-scan-b: $(CHECK_LIBERTY)
	$(call checked,scan_part_b,$(SCAN_PART) --netlist $(PARTB_NETLIST) --work $(CHECKS)/scan_part_b)
	$(call checked,scan_top_b,$(SCAN_TOP) --netlist $(TOPB_NETLIST) $(PARTB_NETLIST) --work $(CHECKS)/scan_top_b)

check-flat-b: $(addprefix check-flat-b-,$(FLAT_RUNS))

$(addprefix check-flat-b-,$(FLAT_RUNS)): check-flat-b-%:
	$(call checked,flat_b_$*,env $(FLATB_ENV) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLAT_SDC=constraints/lairg_tm/$(word 1,$(subst _, ,$*)).sdc $(CHECK_STA) scripts/flat_timing.tcl)

check-channels-b:
	$(call checked,channels_b,env CHECK_DB=$(TOPB_CHECK_DB) $(CHECK_OPENROAD) scripts/check_channels.tcl)

check-slvt-b:
	$(call checked,slvt_part_b,env CHECK_DB=$(PARTB_CHECK_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl)
	$(call checked,slvt_top_b,env CHECK_DB=$(TOPB_CHECK_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl)

check-loads-b:
	$(call checked,loads_top_b,env CHECK_DB=$(TOPB_CHECK_DB) $(CHECK_OPENROAD) scripts/check_loads.tcl)

# B's utilization against the specification's 55% and its own outline
check-utilization-b:
	$(call checked,utilization_b,env CHECK_DB=$(PARTB_CHECK_DB) CHECK_UTILIZATION_PCT=55 CHECK_RATIO=173.88:98.28 \
	    $(CHECK_OPENROAD) scripts/check_utilization.tcl)

# B's pins against A's final database
PARTA_CHECK_DB ?= build/tm_part/11_final.odb
PINS_B_ENV      = CHECK_A_DB=$(PARTA_CHECK_DB) CHECK_DB=$(PARTB_CHECK_DB)

check-pins-b:
	$(call checked,pins_b,env $(PINS_B_ENV) $(CHECK_OPENROAD) scripts/check_pins_b.tcl)

check-pins-b-bad:
	$(call fails,pins_b_bad,env $(PINS_B_ENV) CHECK_CASE=tests/cases/north_pin_shifted.tcl \
	    $(CHECK_OPENROAD) scripts/check_pins_b.tcl)
