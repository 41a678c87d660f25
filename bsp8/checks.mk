# CHECKS OF THE DERIVATIVE
# The base's own checks and views, run on the derivative's databases, patched RTL and eight-lane
# bench.
# Each database can be replaced, for example BSP8_ROUTED_DB=build/bsp8/flow/cts.odb for the skew
# before routing, or BSP8_ROUTED_DB=build/bsp8/flow/grt.odb for the lane locality.
BSP8_NAME = jilin_bsp8
BSP8_CONFIG = bsp8/config.mk
BSP8_SOURCE = $(BSP8_WORK)/src
BSP8_ROUTED_DB ?= $(BSP8_FLOW)/final.odb
BSP8_PLACED_DB ?= $(BSP8_FLOW)/placed.odb
BSP8_GRT_DB ?= $(BSP8_FLOW)/grt.odb
BSP8_SCAN_DB ?= $(BSP8_FLOW)/final.odb
BSP8_XCHECK_DB ?= $(BSP8_FLOW)/final.odb
BSP8_POWER_DB ?= $(BSP8_FLOW)/final.odb
BSP8_CHECKS_DIR ?= $(BSP8_WORK)

.PHONY: bsp8-skew bsp8-vt bsp8-outline bsp8-lanes bsp8-floorplan-check bsp8-idle-power bsp8-xcheck bsp8-scan-sim \
	bsp8-xcheck-netlist bsp8-images bsp8-signoff bsp8-release bsp8-views bsp8-views-compare

# EIGHT-LANE BENCH
# The bench takes the lane count, the block under test and the folder of the eight-lane cases from
# defines, the same as in the derivative's design file. The case folder is a string with its
# quotes, so the defines are quoted whole on every command line.
BSP8_BENCH ?= tb/jilin_bsp_tb.sv
BSP8_BENCH_DEFINES ?= -DBSP_LANES=8 -DBSP_TOP=$(BSP8_NAME) -DBSP_CASES="tests/cases8"
BSP8_BENCH_ARGS ?=
BSP8_BENCH_VARIABLES = BENCH=$(BSP8_BENCH) BENCH_DEFINES='$(BSP8_BENCH_DEFINES)' BENCH_ARGS='$(BSP8_BENCH_ARGS)' \
	DESIGN_NAME=$(BSP8_NAME)

# ROUTED CHECKS
bsp8-skew: $(BSP8_ROUTED_DB)
	$(MAKE) skew ROUTED_DB=$(BSP8_ROUTED_DB) SKEW_DIR=$(BSP8_CHECKS_DIR)/skew

bsp8-vt: $(BSP8_ROUTED_DB)
	$(MAKE) vt ROUTED_DB=$(BSP8_ROUTED_DB)

bsp8-outline: $(BSP8_ROUTED_DB)
	$(MAKE) outline ROUTED_DB=$(BSP8_ROUTED_DB)

# Each half holds two rows of two tiles, so the tiles are half the die tall.
BSP8_BANK_COLUMN_WIDTH = $(or $(shell sed -n 's/^export BANK_COLUMN_WIDTH = //p' $(BSP8_CONFIG)),$(BANK_COLUMN_WIDTH))

bsp8-lanes: $(BSP8_ROUTED_DB)
	$(MAKE) lanes ROUTED_DB=$(BSP8_ROUTED_DB) BANK_COLUMN_WIDTH=$(BSP8_BANK_COLUMN_WIDTH) LANE_TILE_ROWS=2

bsp8-floorplan-check: $(BSP8_PLACED_DB)
	$(MAKE) floorplan-check PLACED_DB=$(BSP8_PLACED_DB) FLOW_CONFIG=$(BSP8_CONFIG)

# IDLE POWER
# Idle and workload windows of the eight-lane workload
bsp8-idle-power: $(BSP8_POWER_DB)
	$(MAKE) idle-power POWER_DB=$(BSP8_POWER_DB) POWER_DIR=$(BSP8_CHECKS_DIR)/power $(BSP8_BENCH_VARIABLES)

# FOUR-STATE RESET CHECKS
# The base's rule has no defines for the bench, so the RTL check is written out here. The RTL is
# the patched copy that the derivative is synthesized from.
BSP8_XCHECK_DIR = $(BSP8_CHECKS_DIR)/xcheck

bsp8-xcheck:
	test -d $(BSP8_SOURCE)/rtl || { echo "no derivative sources in $(BSP8_SOURCE), see make bsp8-source"; exit 1; }
	mkdir -p $(BSP8_XCHECK_DIR)
	iverilog -g2012 -o $(BSP8_XCHECK_DIR)/sim -s jilin_bsp_tb $(foreach define,$(BSP8_BENCH_DEFINES),'$(define)') \
	  tb/models/*.v $(BSP8_SOURCE)/rtl/*.sv $(BSP8_BENCH)
	vvp -n $(BSP8_XCHECK_DIR)/sim +test=reset_min +seed=3 +period_ns=1.176 $(BSP8_BENCH_ARGS) > $(BSP8_XCHECK_DIR)/reset_min.log
	vvp -n $(BSP8_XCHECK_DIR)/sim +test=regs +period_ns=1.176 $(BSP8_BENCH_ARGS) > $(BSP8_XCHECK_DIR)/regs.log
	! grep -q "BENCH FAIL" $(BSP8_XCHECK_DIR)/reset_min.log $(BSP8_XCHECK_DIR)/regs.log
	grep -q "^BENCH PASS" $(BSP8_XCHECK_DIR)/reset_min.log
	grep -q "^BENCH PASS" $(BSP8_XCHECK_DIR)/regs.log

# The eight-lane netlist simulates about half as fast as the base's, so each run gets twice the
# base's time-out.
BSP8_XCHECK_TIMEOUT ?= 480

bsp8-xcheck-netlist: $(BSP8_XCHECK_DB)
	$(MAKE) xcheck-netlist XCHECK_DB=$(BSP8_XCHECK_DB) XCHECK_DIR=$(BSP8_CHECKS_DIR)/xcheck-netlist \
	  XCHECK_TIMEOUT=$(BSP8_XCHECK_TIMEOUT) $(BSP8_BENCH_VARIABLES)

# SCAN SHIFT SIMULATION
bsp8-scan-sim: $(BSP8_SCAN_DB)
	$(MAKE) scan-sim SCAN_DB=$(BSP8_SCAN_DB) SCAN_DIR=$(BSP8_CHECKS_DIR)/scan DESIGN_NAME=$(BSP8_NAME)

# PICTURES
# Congestion and lanes from the global route, as the floorplan was judged, and the routed block
BSP8_IMAGES ?= runs/bsp8
bsp8_image = VIEW=$(1) ROUTED_DB=$(2) IMAGE=$(BSP8_IMAGES)/$(1).png xvfb-run -a openroad -no_init -exit -threads 4 \
	scripts/layout_images.tcl

bsp8-images:
	mkdir -p $(BSP8_IMAGES)
	$(call bsp8_image,congestion,$(BSP8_GRT_DB))
	$(call bsp8_image,routed,$(BSP8_ROUTED_DB))
	$(call bsp8_image,lanes,$(BSP8_GRT_DB))
	for view in congestion routed lanes; do magick $(BSP8_IMAGES)/$$view.png -colors 64 PNG8:$(BSP8_IMAGES)/$$view.png; done

# SIGN-OFF
# The sign-off command and every own check on the final database, all run after a miss
BSP8_SIGNOFF_CONFIG = signoff/$(BSP8_NAME).toml
BSP8_CHECKS = skew vt outline floorplan-check lanes idle-power xcheck scan-sim xcheck-netlist

bsp8-signoff: $(BSP8_FLOW)/final.odb
	status=0; \
	signoff run $(BSP8_SIGNOFF_CONFIG) --record -j $(SIGNOFF_JOBS) > $(BSP8_WORK)/signoff.log 2>&1 || status=1; \
	for check in $(BSP8_CHECKS); do $(MAKE) bsp8-$$check || status=1; done; \
	cat $(BSP8_WORK)/signoff.log; \
	exit $$status

# RELEASE
# The release bars, after make bsp8-signoff has recorded the figures
bsp8-release:
	mkdir -p $(RELEASE_DIR)
	status=0; \
	signoff run $(BSP8_SIGNOFF_CONFIG) --release -j $(RELEASE_JOBS) --out $(RELEASE_DIR)/$(BSP8_NAME) \
	  > $(RELEASE_DIR)/$(BSP8_NAME).log 2>&1 || status=1; \
	tail -n 1 $(RELEASE_DIR)/$(BSP8_NAME).log; \
	exit $$status

# HAND-OFF VIEWS
# Written by the base's view rules from the derivative's database, each file and view under the
# macro name jilin_bsp8, so that both macros can sit in one SoC.
BSP8_VIEWS_DB ?= $(BSP8_FLOW)/final.odb
BSP8_VIEWS_GDS ?= $(BSP8_FLOW)/final.gds
BSP8_VIEWS_DIR ?= $(BSP8_WORK)/views
BSP8_DIE = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' $(BSP8_CONFIG)))

bsp8-views: $(BSP8_VIEWS_DB)
	test $(VIEWS_PARASITICS) = extract -o $(BSP8_VIEWS_DIR) != $(BSP8_WORK)/views || { echo "a dry run needs its own BSP8_VIEWS_DIR"; exit 1; }
	$(MAKE) views ECO_VIEWS= VIEWS_DB=$(BSP8_VIEWS_DB) VIEWS_GDS=$(BSP8_VIEWS_GDS) VIEWS_DIR=$(BSP8_VIEWS_DIR) \
	  VIEWS_DIE="$(BSP8_DIE)" DESIGN_NAME=$(BSP8_NAME)

# The derivative has the base's ports on another outline, so only names, directions and sides are
# compared with the base's views, which make views writes.
bsp8-views-compare:
	DESIGN_NAME=$(BSP8_NAME) PIN_MATCH=sides tclsh scripts/compare_pins.tcl $(VIEWS_DIR) $(BSP8_VIEWS_DIR)
