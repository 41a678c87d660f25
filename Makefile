FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/jilin_bsp/base
FLOW_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/jilin_bsp/base
SIGNOFF_CONFIG = signoff/jilin_bsp.toml

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 is left out because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# ORFS runs serially (-j1): under make's job server its own rules race and stop at the floorplan.
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(abspath $(FLOW_WORK)) DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place cts grt route closure trim final skew vt outline lanes images ci-flow ci floorplan-check clean-flow cases selftest xcheck

# STAGE INPUTS
# A stage runs again when the content of its inputs or of an earlier stage's inputs changes, not
# their dates, so a fresh checkout over a kept build/ reuses every stage that it can. Each stamp
# holds the hash of its stage's inputs and the stamp of the stage before, and is rewritten only
# when that changes. ORFS would go by dates, so it is called with the earlier stage's results
# marked old (-o) after this stage's own results are removed.
STAMPS = $(FLOW_WORK)/stamps
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk constraints/func.sdc
FLOORPLAN_INPUTS = flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/floorplan.tcl flow/pdn.tcl flow/pdn_trim.tcl
PLACE_INPUTS = flow/global_place.tcl flow/scan_stitch.tcl flow/scan_enable.tcl
CTS_INPUTS = flow/clock_tree.tcl flow/clock_balance.tcl flow/timing_repair.tcl flow/range_margin.tcl
GRT_INPUTS = flow/global_route.tcl
ROUTE_INPUTS =
CLOSURE_INPUTS = flow/closure.tcl flow/modes.tcl constraints/shift.sdc
TRIM_INPUTS = flow/skew_trim.tcl
FINAL_INPUTS = flow/final_report.tcl

# stamp(stage, earlier stamp, inputs, settings)
define stamp
$(STAMPS)/$(1): $(if $(2),$(STAMPS)/$(2)) $(3) FORCE
	@mkdir -p $(STAMPS)
	@{ $(if $(2),cat $(STAMPS)/$(2);) $(if $(3),sha256sum $(3);) echo '$(4)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1): inputs changed"; fi
endef

$(eval $(call stamp,synth,,$(SYNTH_INPUTS),$(DONT_USE)))
$(eval $(call stamp,floorplan,synth,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,floorplan,$(PLACE_INPUTS)))
$(eval $(call stamp,cts,place,$(CTS_INPUTS)))
$(eval $(call stamp,grt,cts,$(GRT_INPUTS)))
$(eval $(call stamp,route,grt,$(ROUTE_INPUTS)))
$(eval $(call stamp,closure,route,$(CLOSURE_INPUTS)))
$(eval $(call stamp,trim,closure,$(TRIM_INPUTS)))
$(eval $(call stamp,final,trim,$(FINAL_INPUTS)))

.PHONY: FORCE
FORCE:

# STAGES
synth: $(FLOW_WORK)/synth.v
floorplan: $(FLOW_WORK)/floorplan.odb
place: $(FLOW_WORK)/placed.odb
cts: $(FLOW_WORK)/cts.odb
grt: $(FLOW_WORK)/grt.odb
route: $(FLOW_WORK)/routed.odb
closure: $(FLOW_WORK)/closed.odb
trim: $(FLOW_WORK)/trimmed.odb
final: $(FLOW_WORK)/final.odb

$(FLOW_WORK)/synth.v: $(STAMPS)/synth
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

$(FLOW_WORK)/floorplan.odb: $(STAMPS)/floorplan $(FLOW_WORK)/synth.v
	rm -f $(FLOW_RESULTS)/2_*
	$(ORFS) -o $(FLOW_RESULTS)/1_synth.odb -o $(FLOW_RESULTS)/1_synth.sdc floorplan
	cp $(FLOW_RESULTS)/2_floorplan.odb $@

$(FLOW_WORK)/placed.odb: $(STAMPS)/place $(FLOW_WORK)/floorplan.odb
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) -o $(FLOW_RESULTS)/2_floorplan.odb -o $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/3_3_place_gp.odb
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $@

$(FLOW_WORK)/cts.odb: $(STAMPS)/cts $(FLOW_WORK)/placed.odb
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.* $(FLOW_RESULTS)/4_*
	$(ORFS) -o $(FLOW_RESULTS)/3_3_place_gp.odb -o $(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc
	cp $(FLOW_RESULTS)/4_cts.odb $@

$(FLOW_WORK)/grt.odb: $(STAMPS)/grt $(FLOW_WORK)/cts.odb
	rm -f $(FLOW_RESULTS)/5_*
	$(ORFS) -o $(FLOW_RESULTS)/4_cts.odb -o $(FLOW_RESULTS)/4_cts.sdc $(FLOW_RESULTS)/5_1_grt.odb
	cp $(FLOW_RESULTS)/5_1_grt.odb $@

$(FLOW_WORK)/routed.odb: $(STAMPS)/route $(FLOW_WORK)/grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(ORFS) -o $(FLOW_RESULTS)/5_1_grt.odb -o $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $@

# POST-ROUTE CLOSURE
# Threshold swap, slew and hold repair on extracted parasitics, then a new detailed route. Three
# sessions run one corner each: swap, slew and hold at SS, slew and hold at FF with the route, and a
# report at SS. The result is the 5_route.odb of the ORFS variant "closed", from which the skew trim
# runs.
CLOSED_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/jilin_bsp/closed
CLOSED_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/jilin_bsp/closed
CLOSURE = $(ORFS) FLOW_VARIANT=closed run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl

$(FLOW_WORK)/closed.odb: $(STAMPS)/closure $(FLOW_WORK)/routed.odb
	mkdir -p $(CLOSED_RESULTS)
	rm -f $(CLOSED_RESULTS)/*
	cp $(FLOW_RESULTS)/5_route.sdc $(CLOSED_RESULTS)/5_route.sdc
	$(CLOSURE) CORNERS=slow CLOSURE_STEP=slow RUN_LOG_NAME_STEM=5_4_closure_slow \
	  CLOSURE_INPUT=$(abspath $(FLOW_WORK)/routed.odb) CLOSURE_OUTPUT=$(CLOSED_RESULTS)/5_4_closure_slow.odb
	$(CLOSURE) CORNERS=fast CLOSURE_STEP=fast RUN_LOG_NAME_STEM=5_4_closure_fast \
	  CLOSURE_INPUT=$(CLOSED_RESULTS)/5_4_closure_slow.odb CLOSURE_OUTPUT=$(CLOSED_RESULTS)/5_route.odb
	$(CLOSURE) CORNERS=slow CLOSURE_STEP=report RUN_LOG_NAME_STEM=5_4_closure_report \
	  CLOSURE_INPUT=$(CLOSED_RESULTS)/5_route.odb
	cp $(CLOSED_RESULTS)/5_route.odb $@

# SKEW TRIM
# Clock buffers and gates of the closed database step one threshold flavour on extracted parasitics
# at SS, towards a narrower register spread (flow/skew_trim.tcl): one session extracts, the next trims.
# No cell moves and no wire changes.
# The result is the 5_route.odb of the ORFS variant "trimmed", from which the finish stage runs.
TRIMMED_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/jilin_bsp/trimmed
TRIMMED_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/jilin_bsp/trimmed
TRIM = $(ORFS) FLOW_VARIANT=trimmed run RUN_SCRIPT=$(CURDIR)/flow/skew_trim.tcl CORNERS=slow \
	TRIM_INPUT=$(abspath $(FLOW_WORK)/closed.odb)

$(FLOW_WORK)/trimmed.odb: $(STAMPS)/trim $(FLOW_WORK)/closed.odb
	mkdir -p $(TRIMMED_RESULTS)
	rm -f $(TRIMMED_RESULTS)/*
	cp $(CLOSED_RESULTS)/5_route.sdc $(TRIMMED_RESULTS)/5_route.sdc
	$(TRIM) TRIM_STEP=extract RUN_LOG_NAME_STEM=5_5_trim_extract
	$(TRIM) TRIM_STEP=trim RUN_LOG_NAME_STEM=5_5_trim TRIM_OUTPUT=$(TRIMMED_RESULTS)/5_route.odb
	cp $(TRIMMED_RESULTS)/5_route.odb $@

# The finish stage of the trimmed variant must not look behind its 5_route files, which no ORFS rule
# makes, so make takes them as old (-o).
$(FLOW_WORK)/final.odb: $(STAMPS)/final $(FLOW_WORK)/trimmed.odb
	rm -f $(TRIMMED_RESULTS)/6_* $(TRIMMED_LOGS)/6_*
	$(ORFS) FLOW_VARIANT=trimmed -o $(TRIMMED_RESULTS)/5_route.odb -o $(TRIMMED_RESULTS)/5_route.sdc finish
	cp $(TRIMMED_RESULTS)/6_final.gds $(FLOW_WORK)/final.gds
	cp $(TRIMMED_RESULTS)/6_final.odb $@

# ROUTED CHECKS
ROUTED_DB ?= $(FLOW_WORK)/final.odb

skew:
	for corner in slow fast; do \
	  CORNER=$$corner ROUTED_DB=$(ROUTED_DB) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 4 scripts/check_skew.tcl || exit 1; \
	done

vt:
	ROUTED_DB=$(ROUTED_DB) openroad -exit -no_init scripts/check_vt.tcl

outline:
	ROUTED_DB=$(ROUTED_DB) openroad -exit -no_init scripts/check_outline.tcl

# Share of each lane's cells in its own tile and their distance from the lane's SRAMs. The tile
# width follows from the bank column of the flow settings.
BANK_COLUMN_WIDTH = $(shell sed -n 's/^export BANK_COLUMN_WIDTH = //p' flow/config.mk)

lanes:
	BANK_COLUMN_WIDTH=$(BANK_COLUMN_WIDTH) ROUTED_DB=$(ROUTED_DB) openroad -exit -no_init scripts/lane_locality.tcl

# The GUI draws only in a window, so it runs on a virtual display. The pictures are cut to 64
# colors to keep them small.
images:
	VIEW=congestion ROUTED_DB=$(FLOW_WORK)/grt.odb xvfb-run -a openroad -no_init -exit -threads 4 scripts/layout_images.tcl
	VIEW=routed ROUTED_DB=$(ROUTED_DB) xvfb-run -a openroad -no_init -exit -threads 4 scripts/layout_images.tcl
	VIEW=lanes ROUTED_DB=$(FLOW_WORK)/grt.odb xvfb-run -a openroad -no_init -exit -threads 4 scripts/layout_images.tcl
	for image in runs/congestion.png runs/routed.png runs/lanes.png; do magick $$image -colors 64 PNG8:$$image; done

# CONTINUOUS INTEGRATION
ci-flow: $(FLOW_WORK)/placed.odb

ci: selftest selftest8 xcheck
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6
	$(MAKE) bsp8-source
	signoff run signoff/jilin_bsp8.toml --only lock,design,bench -j 6 --out build/signoff-ci/jilin_bsp8
	$(MAKE) bsp8-eco1-source bsp8-eco2-source
	for eco in eco1 eco2; do \
	  signoff run signoff/jilin_bsp8_$$eco.toml --only lock,design,bench -j 6 --out build/signoff-ci/jilin_bsp8_$$eco || exit 1; done
	$(MAKE) ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/placed.odb
	$(MAKE) floorplan-check

floorplan-check:
	openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(STAMPS)

# MODEL AND VECTORS
cases:
	python3 -m model.cases tests/cases

selftest:
	python3 -m model.selftest tests/cases

# FOUR-STATE RESET CHECK
# Icarus keeps every register unknown until reset acts, so an output that stays X after reset fails the run.
XCHECK_SOURCES ?= rtl/*.sv
XCHECK_BENCH ?= tb/jilin_bsp_tb.sv
XCHECK_DIR ?= build/xcheck
XCHECK_ARGS ?=

xcheck:
	mkdir -p $(XCHECK_DIR)
	iverilog -g2012 -o $(XCHECK_DIR)/sim -s jilin_bsp_tb tb/models/*.v $(XCHECK_SOURCES) $(XCHECK_BENCH)
	vvp -n $(XCHECK_DIR)/sim +test=reset_min +seed=3 +period_ns=1.176 $(XCHECK_ARGS) > $(XCHECK_DIR)/reset_min.log
	vvp -n $(XCHECK_DIR)/sim +test=regs +period_ns=1.176 $(XCHECK_ARGS) > $(XCHECK_DIR)/regs.log
	! grep -q "BENCH FAIL" $(XCHECK_DIR)/reset_min.log $(XCHECK_DIR)/regs.log
	grep -q "^BENCH PASS" $(XCHECK_DIR)/reset_min.log
	grep -q "^BENCH PASS" $(XCHECK_DIR)/regs.log

# SCAN SHIFT SIMULATION
# Another database can be given, for example SCAN_DB=build/flow/routed.odb.
SCAN_DB ?= $(FLOW_WORK)/placed.odb

.PHONY: scan-sim
scan-sim:
	FLOW_HOME=$(FLOW_HOME) SCAN_DB=$(SCAN_DB) scripts/scan_sim.sh

# FOUR-STATE RESET CHECK ON THE NETLIST
# Another database can be given, for example XCHECK_DB=build/flow/cts.odb.
XCHECK_DB ?= $(FLOW_WORK)/final.odb

.PHONY: xcheck-netlist
xcheck-netlist:
	FLOW_HOME=$(FLOW_HOME) XCHECK_DB=$(XCHECK_DB) scripts/xcheck_netlist.sh

# IDLE POWER
# Another database can be given, for example POWER_DB=build/flow/cts.odb, and POWER_CORNER=TT
# gives the typical figure.
POWER_DB ?= $(FLOW_WORK)/final.odb
POWER_CORNER ?= SS

.PHONY: idle-power
idle-power:
	FLOW_HOME=$(FLOW_HOME) POWER_DB=$(POWER_DB) POWER_CORNER=$(POWER_CORNER) scripts/idle_power.sh

# SIGN-OFF
# Every check runs even after a miss, and the target fails at the end if any missed.
.PHONY: signoff
# The sign-off command runs in the background while the own checks run, and its figures go into
# runs/signoff.csv.
SIGNOFF_JOBS ?= 10

signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) > $(FLOW_WORK)/signoff.log 2>&1 & run=$$!; \
	for check in skew vt outline floorplan-check idle-power xcheck xcheck-netlist; do $(MAKE) $$check || status=1; done; \
	$(MAKE) scan-sim SCAN_DB=$(FLOW_WORK)/final.odb || status=1; \
	wait $$run || status=1; \
	cat $(FLOW_WORK)/signoff.log; \
	exit $$status

# RELEASE
# The release bars on the base and both revisions, side by side, after make signoff has recorded
# their figures. An open item fails a release run.
RELEASE_CONFIGS = jilin_bsp jilin_bsp_eco1 jilin_bsp_eco2
RELEASE_JOBS ?= 5
RELEASE_DIR = build/release

.PHONY: release
release:
	mkdir -p $(RELEASE_DIR)
	for config in $(RELEASE_CONFIGS); do \
	  ( signoff run signoff/$$config.toml --release -j $(RELEASE_JOBS) --out $(RELEASE_DIR)/$$config \
	    > $(RELEASE_DIR)/$$config.log 2>&1; echo $$? > $(RELEASE_DIR)/$$config.status ) & \
	done; \
	wait; \
	status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  tail -n 1 $(RELEASE_DIR)/$$config.log; \
	  [ "$$(cat $(RELEASE_DIR)/$$config.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Written from the final database under build/views. VIEWS_DB and VIEWS_GDS can name another run,
# and DESIGN_NAME another macro, whose name every view and file then takes.
# VIEWS_PARASITICS=estimate lets the timing views come from a database without detailed routing,
# as a dry run into another VIEWS_DIR, because estimated parasitics are no hand-off.
DESIGN_NAME ?= jilin_bsp
VIEWS_DB ?= $(FLOW_WORK)/final.odb
VIEWS_GDS ?= $(FLOW_WORK)/final.gds
VIEWS_DIR ?= build/views
VIEWS_PARASITICS ?= extract
VIEWS_DIE = 226.8 141.75
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_ENV = FLOW_HOME=$(FLOW_HOME) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS)
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_TIMING = $(addprefix views-timing-,$(VIEWS_CORNERS))
VIEWS_SDC = $(addprefix views-sdc-,$(VIEWS_MODES))

# Each step keeps its log, prints its summary lines and, when it fails, the end of the log.
views_run = $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
	grep '^views: ' $(VIEWS_LOGS)/$(1).log || true

.PHONY: views views-directory views-gds views-abstract views-timing views-sdc views-pins $(VIEWS_TIMING) $(VIEWS_SDC)

views: views-gds views-abstract views-timing views-sdc views-pins

views-directory:
	test -f $(VIEWS_DB) || { echo "no database $(VIEWS_DB)"; exit 1; }
	test $(VIEWS_PARASITICS) = extract -o $(VIEWS_DIR) != build/views || { echo "a dry run needs its own VIEWS_DIR"; exit 1; }
	mkdir -p $(VIEWS_LOGS)

views-gds: views-directory
	test -s $(VIEWS_GDS) || { echo "no GDS $(VIEWS_GDS)"; exit 1; }
	rm -f $(VIEWS_DIR)/$(DESIGN_NAME).gds
	$(call views_run,gds,klayout -b -r scripts/check_gds.py -rd gds=$(VIEWS_GDS) -rd die="$(VIEWS_DIE)")
	cp $(VIEWS_GDS) $(VIEWS_DIR)/$(DESIGN_NAME).gds.part
	mv $(VIEWS_DIR)/$(DESIGN_NAME).gds.part $(VIEWS_DIR)/$(DESIGN_NAME).gds

views-abstract: views-directory
	$(call views_run,abstract,$(VIEWS_ENV) openroad -exit -no_init -threads 4 scripts/write_abstract.tcl)

views-pins: views-directory
	$(call views_run,pins,$(VIEWS_ENV) PIN_ORDER=$(VIEWS_DIR)/$(DESIGN_NAME)_pins.csv openroad -exit -no_init scripts/pin_order.tcl)

# One session a corner, each with only that corner's libraries loaded.
$(VIEWS_TIMING): views-timing-%: views-directory
	$(call views_run,timing_$*,$(VIEWS_ENV) VIEWS_CORNER=$* openroad -exit -no_init -threads 4 scripts/write_corner_views.tcl)

# The models are read back in a fresh session and compared between corners.
views-timing: $(VIEWS_TIMING)
	$(call views_run,liberty,VIEWS_DIR=$(VIEWS_DIR) sta -exit scripts/report_liberty.tcl)

$(VIEWS_SDC): views-sdc-%: views-timing-SS
	$(call views_run,sdc_$*,$(VIEWS_ENV) VIEWS_MODE=$* openroad -exit -no_init -threads 4 scripts/write_constraints.tcl)

views-sdc: $(VIEWS_SDC)

# LONGEST REFILL WAIT OF ECO2
# A monitor bound to each stream bank of the eco2 copy runs the workload and the write priority
# test, and fails above the specification's bound of 2 cycles.
.PHONY: eco2-refill-wait
eco2-refill-wait:
	scripts/refill_wait.sh

include eco/eco.mk
include bsp8/bsp8.mk
include bsp8/checks.mk
include bsp8/eco.mk
