# ECO REVISIONS
# Each revision is the base plus the patches in its folder, applied to a copy of the sources under
# build/eco/NAME/src. The base sources stay as they are, so make still rebuilds the base database.
ECO_WORK = build/eco
ECOS = eco1 eco2
ECO_SOURCES = rtl tb tests model design.json constraints

.PHONY: $(addsuffix -source,$(ECOS))

$(addsuffix -source,$(ECOS)): %-source:
	rm -rf $(ECO_WORK)/$*/src
	mkdir -p $(ECO_WORK)/$*/src
	cp -r $(ECO_SOURCES) $(ECO_WORK)/$*/src/
	for patch in $(sort $(wildcard eco/$*/*.patch)); do patch -p1 -s -d $(ECO_WORK)/$*/src < $$patch || exit 1; done

# SETTINGS
# Every revision runs ORFS in a work folder of its own, with the base settings. The stage starts from
# a copy of the base final database, which ECO_START can replace, for example to try the stage on an
# older base.
ECO_START ?= $(FLOW_WORK)/final.odb
ECO_SDC ?= $(FLOW_RESULTS)/5_route.sdc
ECO_THREADS ?= 4
ECO_STAGE_INPUTS = eco/eco_stage.tcl flow/modes.tcl flow/range_margin.tcl constraints/func.sdc constraints/shift.sdc

eco_home = $(abspath $(ECO_WORK)/$(1)/flow)
eco_results = $(call eco_home,$(1))/results/asap7/jilin_bsp/$(2)
eco_logs = $(call eco_home,$(1))/logs/asap7/jilin_bsp/$(2)
eco_orfs = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(call eco_home,$(1)) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(ECO_THREADS)
# The base keeps a setup margin on the lanes' range updates for the gate of eco1. The stage spends it,
# so its sessions time those paths without it.
eco_session = $(call eco_orfs,$(1)) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/eco/$(1)/eco.tcl RANGE_UPDATE_MARGIN=0 \
	ECO_NETLIST=$(abspath $(ECO_WORK)/$(1)/synth.v) ECO_CHANGES=$(call eco_results,$(1),$(1))/eco_changes.txt

# RULES OF ONE REVISION
# synth.v is the patched RTL synthesized like the base, for the equivalence check and for the names
# of the new registers. routed.odb is the stage's result: an edit session at SS, hold repair and the
# detailed route at FF, and a report at SS. final.odb and final.gds come from the ORFS finish stage of the
# variant NAME, as for the closed base.
# The detailed route of a few nets still walks the whole die and takes about 28 GB, like the base's
# own route, so the revisions' fast sessions take turns on a lock even under make -j.
# Own checks that only one revision has
ECO_CHECKS_eco2 = refill-wait

define eco_rules
$(call stamp,$(1)-synth,synth,$(sort $(wildcard eco/$(1)/*.patch)))
$(call stamp,$(1)-stage,final,eco/$(1)/eco.tcl $(ECO_STAGE_INPUTS) $(STAMPS)/$(1)-synth)
$(call stamp,$(1)-final,$(1)-stage,$(FINAL_INPUTS))

.PHONY: $(1) $(1)-synth $(1)-stage $(1)-views $(1)-signoff $(1)-xcheck $(1)-scan-sim $(1)-xcheck-netlist $(1)-skew \
	$(1)-vt $(1)-outline $(1)-idle-power

$(1)-synth: $(ECO_WORK)/$(1)/synth.v
$(1)-stage: $(ECO_WORK)/$(1)/routed.odb
$(1): $(ECO_WORK)/$(1)/final.odb

$(ECO_WORK)/$(1)/synth.v: $(STAMPS)/$(1)-synth
	$(MAKE) $(1)-source
	rm -f $(call eco_results,$(1),base)/1_*
	$(call eco_orfs,$(1)) VERILOG_FILES="$$$$(echo $(abspath $(ECO_WORK)/$(1)/src/rtl)/*.sv)" \
	  $(call eco_results,$(1),base)/1_synth.odb $(call eco_results,$(1),base)/1_synth.sdc
	cp $(call eco_results,$(1),base)/1_2_yosys.v $$@

$(ECO_WORK)/$(1)/routed.odb: $(STAMPS)/$(1)-stage $(ECO_START) $(ECO_WORK)/$(1)/synth.v
	mkdir -p $(call eco_results,$(1),$(1))
	rm -f $(call eco_results,$(1),$(1))/*
	cp $(ECO_START) $(ECO_WORK)/$(1)/start.odb
	cp $(ECO_SDC) $(call eco_results,$(1),$(1))/5_route.sdc
	$(call eco_session,$(1)) CORNERS=slow ECO_STEP=edit RUN_LOG_NAME_STEM=5_5_eco_edit \
	  ECO_INPUT=$(abspath $(ECO_WORK)/$(1)/start.odb) ECO_OUTPUT=$(call eco_results,$(1),$(1))/5_5_eco_edit.odb
	flock $(ECO_WORK)/route.lock $(call eco_session,$(1)) CORNERS=fast ECO_STEP=fast RUN_LOG_NAME_STEM=5_5_eco_fast \
	  ECO_INPUT=$(call eco_results,$(1),$(1))/5_5_eco_edit.odb ECO_OUTPUT=$(call eco_results,$(1),$(1))/5_route.odb
	$(call eco_session,$(1)) CORNERS=slow ECO_STEP=report RUN_LOG_NAME_STEM=5_5_eco_report \
	  ECO_INPUT=$(call eco_results,$(1),$(1))/5_route.odb
	cp $(call eco_results,$(1),$(1))/5_route.odb $$@

$(ECO_WORK)/$(1)/final.odb: $(STAMPS)/$(1)-final $(ECO_WORK)/$(1)/routed.odb
	rm -f $(call eco_results,$(1),$(1))/6_* $(call eco_logs,$(1),$(1))/6_*
	$(call eco_orfs,$(1)) FLOW_VARIANT=$(1) -o $(call eco_results,$(1),$(1))/5_route.odb \
	  -o $(call eco_results,$(1),$(1))/5_route.sdc finish
	cp $(call eco_results,$(1),$(1))/6_final.gds $(ECO_WORK)/$(1)/final.gds
	cp $(call eco_results,$(1),$(1))/6_final.odb $$@

# Hand-off views of the revision, written by the base's view rules from its own database.
$(1)-views: $(ECO_WORK)/$(1)/final.odb
	$(MAKE) views ECO_VIEWS= VIEWS_DB=$(ECO_WORK)/$(1)/final.odb VIEWS_GDS=$(ECO_WORK)/$(1)/final.gds \
	  VIEWS_DIR=$(ECO_WORK)/$(1)/views

# Four-state reset check of the patched RTL, with the copy's bench and cases.
$(1)-xcheck:
	$(MAKE) xcheck XCHECK_SOURCES="$(ECO_WORK)/$(1)/src/rtl/*.sv" XCHECK_BENCH=$(ECO_WORK)/$(1)/src/tb/jilin_bsp_tb.sv \
	  XCHECK_DIR=$(ECO_WORK)/$(1)/xcheck XCHECK_ARGS=+cases=$(ECO_WORK)/$(1)/src/tests/cases/

$(1)-scan-sim: $(ECO_WORK)/$(1)/final.odb
	$(MAKE) scan-sim SCAN_DB=$(ECO_WORK)/$(1)/final.odb SCAN_DIR=$(ECO_WORK)/$(1)/scan

$(1)-xcheck-netlist: $(ECO_WORK)/$(1)/final.odb
	$(MAKE) xcheck-netlist XCHECK_DB=$(ECO_WORK)/$(1)/final.odb XCHECK_DIR=$(ECO_WORK)/$(1)/xcheck-netlist \
	  BENCH=$(ECO_WORK)/$(1)/src/tb/jilin_bsp_tb.sv BENCH_ARGS=+cases=$(ECO_WORK)/$(1)/src/tests/cases/

$(1)-skew: $(ECO_WORK)/$(1)/final.odb
	$(MAKE) skew ROUTED_DB=$(ECO_WORK)/$(1)/final.odb

$(1)-vt: $(ECO_WORK)/$(1)/final.odb
	$(MAKE) vt ROUTED_DB=$(ECO_WORK)/$(1)/final.odb

$(1)-outline: $(ECO_WORK)/$(1)/final.odb
	$(MAKE) outline ROUTED_DB=$(ECO_WORK)/$(1)/final.odb

$(1)-idle-power: $(ECO_WORK)/$(1)/final.odb
	$(MAKE) idle-power POWER_DB=$(ECO_WORK)/$(1)/final.odb POWER_DIR=$(ECO_WORK)/$(1)/power \
	  BENCH=$(ECO_WORK)/$(1)/src/tb/jilin_bsp_tb.sv BENCH_ARGS=+cases=$(ECO_WORK)/$(1)/src/tests/cases/

# The sign-off command and the own checks that apply to a revision, all run after a miss.
$(1)-signoff: $(ECO_WORK)/$(1)/final.odb
	status=0; \
	signoff run signoff/jilin_bsp_$(1).toml --record -j $(SIGNOFF_JOBS) > $(ECO_WORK)/$(1)/signoff.log 2>&1 || status=1; \
	for check in skew vt outline idle-power xcheck scan-sim xcheck-netlist $(ECO_CHECKS_$(1)); do $(MAKE) $(1)-$$$$check || status=1; done; \
	cat $(ECO_WORK)/$(1)/signoff.log; \
	exit $$$$status
endef

$(foreach eco,$(ECOS),$(eval $(call eco_rules,$(eco))))

# BASE AND REVISIONS TOGETHER
# make views and make signoff cover both revisions. The revisions' own view runs call make views
# again with ECO_VIEWS empty, so that they do not recurse.
ECO_VIEWS ?= $(ECOS)

.PHONY: views-compare

ifneq ($(ECO_VIEWS),)
views: views-compare
signoff: $(addsuffix -signoff,$(ECOS))
endif

views-compare: views-pins views-abstract $(addsuffix -views,$(ECO_VIEWS))
	tclsh scripts/compare_pins.tcl $(VIEWS_DIR) $(foreach eco,$(ECO_VIEWS),$(ECO_WORK)/$(eco)/views)
