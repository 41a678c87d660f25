# REVISIONS OF JILIN_BSP8
# jilin_bsp8_eco1 and jilin_bsp8_eco2 are the derivative's sources plus the patches in bsp8/eco1/ and
# bsp8/eco2/, applied to a copy under build/bsp8/NAME/src. Neither the derivative's patch list
# (bsp8/*.patch) nor the base revisions' lists (eco/NAME/*.patch) read these folders, so the stamps
# of releases 1.0 and 1.1 keep their content.
BSP8_ECOS = eco1 eco2
bsp8_eco_work = build/bsp8/$(1)

.PHONY: $(foreach eco,$(BSP8_ECOS),bsp8-$(eco)-source)

$(foreach eco,$(BSP8_ECOS),bsp8-$(eco)-source): bsp8-%-source:
	rm -rf $(call bsp8_eco_work,$*)/src
	mkdir -p $(call bsp8_eco_work,$*)/src
	cp -r $(BSP8_SOURCES) $(call bsp8_eco_work,$*)/src/
	for patch in $(sort $(wildcard bsp8/*.patch)) $(sort $(wildcard bsp8/$*/*.patch)); do \
	  patch -p1 -s -d $(call bsp8_eco_work,$*)/src < $$patch || exit 1; done

# START
# Both stages start from release 1.3's final database of the derivative, after its setup repair. Its
# SHA-256 is recorded in runs/bsp8/release-1.3.sha256, and a stage stops on any other start, so that
# a rebuilt derivative that differs by one wire cannot become a revision's base. BSP8_ECO_START can
# point at another copy of the same database. runs/bsp8/release-1.1.sha256 is the start of the
# revisions judged on release 1.1, which holds the stopped-decoder fault.
BSP8_ECO_START ?= $(BSP8_FLOW)/final.odb
BSP8_ECO_SDC ?= $(BSP8_TUNED)/5_route.sdc
BSP8_RELEASE = 1.3
BSP8_RELEASE_RECORD = runs/bsp8/release-$(BSP8_RELEASE).sha256
BSP8_ECO_THREADS ?= 8

# check_start is expanded twice, by the rules' call and by their eval.

check_start = expected=$$$$(cut -d' ' -f1 $(BSP8_RELEASE_RECORD)); found=$$$$(sha256sum < $(1) | cut -d' ' -f1); \
	echo "start $(1): sha256 $$$$found, release $(BSP8_RELEASE) record $$$$expected"; \
	test -n "$$$$expected" -a "$$$$found" = "$$$$expected" || { echo "$(1) is not release $(BSP8_RELEASE)'s final database"; exit 1; }

# SETTINGS
# The base revisions' stage scripts run unchanged, in a work folder of each revision with the
# derivative's flow settings. They look the resynthesized modules up under the base's top name, so
# the stage reads a copy of the revision's netlist with the module names of jilin_bsp8 mapped back.
bsp8_eco_home = $(abspath build/bsp8/$(1)/flow)
bsp8_eco_results = $(call bsp8_eco_home,$(1))/results/asap7/jilin_bsp8/$(2)
bsp8_eco_logs = $(call bsp8_eco_home,$(1))/logs/asap7/jilin_bsp8/$(2)
bsp8_eco_stamps = build/bsp8/$(1)/stamps
bsp8_eco_orfs = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/bsp8/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(call bsp8_eco_home,$(1)) DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(BSP8_ECO_THREADS)
bsp8_eco_run = $(call bsp8_eco_orfs,$(1)) FLOW_VARIANT=$(1) run RANGE_UPDATE_MARGIN=0 \
	ECO_NETLIST=$(abspath build/bsp8/$(1)/stage_names.v) ECO_CHANGES=$(call bsp8_eco_results,$(1),$(1))/eco_changes.txt
bsp8_eco_session = $(call bsp8_eco_run,$(1)) RUN_SCRIPT=$(CURDIR)/eco/$(1)/eco.tcl

# bsp8_eco_stamp(revision, stage, earlier stage or empty, inputs)
define bsp8_eco_stamp
$(call bsp8_eco_stamps,$(1))/$(2): $(if $(3),$(call bsp8_eco_stamps,$(1))/$(3)) $(4) FORCE
	@mkdir -p $(call bsp8_eco_stamps,$(1))
	@{ $(if $(3),cat $(call bsp8_eco_stamps,$(1))/$(3);) $(if $(4),sha256sum $(4);) echo '$(DONT_USE)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage bsp8-$(1)-$(2): inputs changed"; fi
endef

# RULES OF ONE REVISION
# synth.v is the patched RTL synthesized like the derivative, for the equivalence check and the
# names of the new registers. routed.odb comes from the base revision's sessions: the edit at SS,
# hold repair and the detailed route at FF, and a report at SS. Between edit and route, a session of
# the derivative's own sizes the new cells for setup at SS. final.odb and final.gds come from
# the ORFS finish stage, with the GDS streamed again from a DEF without short wire end stubs, as
# for the derivative. The fast sessions of the two revisions take turns on a lock, because each
# route takes most of the machine's memory.
define bsp8_eco_rules
$(call bsp8_eco_stamp,$(1),synth,,$(BSP8_SYNTH_INPUTS) $(sort $(wildcard bsp8/$(1)/*.patch)))
$(call bsp8_eco_stamp,$(1),stage,synth,eco/$(1)/eco.tcl bsp8/eco_size.tcl $(ECO_STAGE_INPUTS) $(BSP8_RELEASE_RECORD))
$(call bsp8_eco_stamp,$(1),final,stage,$(FINAL_INPUTS) bsp8/def_stubs.py)

.PHONY: bsp8-$(1) bsp8-$(1)-synth bsp8-$(1)-stage

bsp8-$(1)-synth: build/bsp8/$(1)/synth.v
bsp8-$(1)-stage: build/bsp8/$(1)/routed.odb
bsp8-$(1): build/bsp8/$(1)/final.odb

build/bsp8/$(1)/synth.v: $(call bsp8_eco_stamps,$(1))/synth
	$(MAKE) bsp8-$(1)-source
	rm -f $(call bsp8_eco_results,$(1),base)/1_*
	$(call bsp8_eco_orfs,$(1)) VERILOG_FILES="$$$$(echo $(abspath build/bsp8/$(1)/src/rtl)/*.sv)" \
	  $(call bsp8_eco_results,$(1),base)/1_synth.odb $(call bsp8_eco_results,$(1),base)/1_synth.sdc
	sed 's/\$$$$jilin_bsp8\./$$$$jilin_bsp./g' $(call bsp8_eco_results,$(1),base)/1_2_yosys.v > build/bsp8/$(1)/stage_names.v
	cp $(call bsp8_eco_results,$(1),base)/1_2_yosys.v $$@

build/bsp8/$(1)/routed.odb: $(call bsp8_eco_stamps,$(1))/stage build/bsp8/$(1)/synth.v | $(BSP8_ECO_START)
	$(call check_start,$(BSP8_ECO_START))
	mkdir -p $(call bsp8_eco_results,$(1),$(1))
	rm -f $(call bsp8_eco_results,$(1),$(1))/*
	cp $(BSP8_ECO_START) build/bsp8/$(1)/start.odb
	$(call check_start,build/bsp8/$(1)/start.odb)
	cp $(BSP8_ECO_SDC) $(call bsp8_eco_results,$(1),$(1))/5_route.sdc
	$(call bsp8_eco_session,$(1)) CORNERS=slow ECO_STEP=edit RUN_LOG_NAME_STEM=5_5_eco_edit \
	  ECO_INPUT=$(abspath build/bsp8/$(1)/start.odb) ECO_OUTPUT=$(call bsp8_eco_results,$(1),$(1))/5_5_eco_edit.odb
	$(call bsp8_eco_run,$(1)) RUN_SCRIPT=$(CURDIR)/bsp8/eco_size.tcl CORNERS=slow ECO_STEP=size RUN_LOG_NAME_STEM=5_5_eco_size \
	  ECO_INPUT=$(call bsp8_eco_results,$(1),$(1))/5_5_eco_edit.odb ECO_OUTPUT=$(call bsp8_eco_results,$(1),$(1))/5_5_eco_size.odb
	flock build/bsp8/route.lock $(call bsp8_eco_session,$(1)) CORNERS=fast ECO_STEP=fast RUN_LOG_NAME_STEM=5_5_eco_fast \
	  ECO_INPUT=$(call bsp8_eco_results,$(1),$(1))/5_5_eco_size.odb ECO_OUTPUT=$(call bsp8_eco_results,$(1),$(1))/5_route.odb
	$(call bsp8_eco_session,$(1)) CORNERS=slow ECO_STEP=report RUN_LOG_NAME_STEM=5_5_eco_report \
	  ECO_INPUT=$(call bsp8_eco_results,$(1),$(1))/5_route.odb
	cp $(call bsp8_eco_results,$(1),$(1))/5_route.odb $$@

build/bsp8/$(1)/final.odb: $(call bsp8_eco_stamps,$(1))/final build/bsp8/$(1)/routed.odb
	rm -f $(call bsp8_eco_results,$(1),$(1))/6_* $(call bsp8_eco_logs,$(1),$(1))/6_*
	$(call bsp8_eco_orfs,$(1)) FLOW_VARIANT=$(1) -o $(call bsp8_eco_results,$(1),$(1))/5_route.odb \
	  -o $(call bsp8_eco_results,$(1),$(1))/5_route.sdc finish
	python3 bsp8/def_stubs.py $(call bsp8_eco_results,$(1),$(1))/6_final.def
	$(call bsp8_eco_orfs,$(1)) FLOW_VARIANT=$(1) do-gds
	! grep "Joining path" $(call bsp8_eco_logs,$(1),$(1))/6_1_merge.log
	cp $(call bsp8_eco_results,$(1),$(1))/6_final.gds build/bsp8/$(1)/final.gds
	cp $(call bsp8_eco_results,$(1),$(1))/6_final.odb $$@
endef

$(foreach eco,$(BSP8_ECOS),$(eval $(call bsp8_eco_rules,$(eco))))

# CHECKS, SIGN-OFF, RELEASE AND VIEWS
# The derivative's check rules, pointed at the revision's database, patched sources and eight-lane
# bench and cases. eco2 also has its refill-wait check.
BSP8_ECO_CHECKS = skew vt outline idle-power xcheck scan-sim xcheck-netlist
BSP8_ECO_CHECKS_eco2 = refill-wait
bsp8_eco_checks = $(MAKE) BSP8_ROUTED_DB=build/bsp8/$(1)/final.odb BSP8_SCAN_DB=build/bsp8/$(1)/final.odb \
	BSP8_XCHECK_DB=build/bsp8/$(1)/final.odb BSP8_POWER_DB=build/bsp8/$(1)/final.odb BSP8_CHECKS_DIR=build/bsp8/$(1) \
	BSP8_SOURCE=build/bsp8/$(1)/src BSP8_BENCH=build/bsp8/$(1)/src/tb/jilin_bsp_tb.sv \
	BSP8_BENCH_DEFINES='-DBSP_LANES=8 -DBSP_TOP=$(BSP8_NAME) -DBSP_CASES="build/bsp8/$(1)/src/tests/cases8"'

define bsp8_eco_signoff_rules
.PHONY: $(foreach check,$(BSP8_ECO_CHECKS),bsp8-$(1)-$(check)) bsp8-$(1)-signoff bsp8-$(1)-release bsp8-$(1)-views

$(foreach check,$(filter-out xcheck,$(BSP8_ECO_CHECKS)),bsp8-$(1)-$(check)): bsp8-$(1)-%: build/bsp8/$(1)/final.odb
	$(call bsp8_eco_checks,$(1)) bsp8-$$*

bsp8-$(1)-xcheck:
	$(MAKE) bsp8-$(1)-source
	$(call bsp8_eco_checks,$(1)) bsp8-xcheck

bsp8-$(1)-signoff: build/bsp8/$(1)/final.odb
	status=0; \
	signoff run signoff/$(BSP8_NAME)_$(1).toml --record -j $(SIGNOFF_JOBS) > build/bsp8/$(1)/signoff.log 2>&1 || status=1; \
	for check in $(BSP8_ECO_CHECKS) $(BSP8_ECO_CHECKS_$(1)); do $(MAKE) bsp8-$(1)-$$$$check || status=1; done; \
	cat build/bsp8/$(1)/signoff.log; \
	exit $$$$status

bsp8-$(1)-release:
	mkdir -p $(RELEASE_DIR)
	status=0; \
	signoff run signoff/$(BSP8_NAME)_$(1).toml --release -j $(RELEASE_JOBS) --out $(RELEASE_DIR)/$(BSP8_NAME)_$(1) \
	  > $(RELEASE_DIR)/$(BSP8_NAME)_$(1).log 2>&1 || status=1; \
	tail -n 1 $(RELEASE_DIR)/$(BSP8_NAME)_$(1).log; \
	exit $$$$status

# Every view and file keeps the macro name jilin_bsp8.
bsp8-$(1)-views: build/bsp8/$(1)/final.odb
	$(MAKE) bsp8-views BSP8_VIEWS_DB=build/bsp8/$(1)/final.odb BSP8_VIEWS_GDS=build/bsp8/$(1)/final.gds \
	  BSP8_VIEWS_DIR=build/bsp8/$(1)/views
endef

$(foreach eco,$(BSP8_ECOS),$(eval $(call bsp8_eco_signoff_rules,$(eco))))

# The revisions share the derivative's outline, so their pin order and LEF pins must equal its own.
.PHONY: bsp8-eco-views-compare
bsp8-eco-views-compare:
	BASE_DESIGN_NAME=$(BSP8_NAME) DESIGN_NAME=$(BSP8_NAME) tclsh scripts/compare_pins.tcl $(BSP8_VIEWS_DIR) \
	  $(foreach eco,$(BSP8_ECOS),build/bsp8/$(eco)/views)

# Cases, bench and checks that only one revision has
include $(wildcard $(foreach eco,$(BSP8_ECOS),bsp8/$(eco)/rules.mk))
