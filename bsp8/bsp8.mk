# EIGHT-LANE DERIVATIVE
# jilin_bsp8 is the base RTL at LANES = 8 with its own top name and ID, made by the patches in bsp8/
# on a copy of the sources under build/bsp8/src. It has its own flow settings, macro script, work
# folder and stamps, so nothing here touches the base's stage inputs or results.
BSP8_WORK = build/bsp8
BSP8_FLOW = $(BSP8_WORK)/flow
BSP8_STAMPS = $(BSP8_FLOW)/stamps
BSP8_SOURCES = rtl tb tests model design.json constraints
BSP8_RESULTS = $(abspath $(BSP8_FLOW))/results/asap7/jilin_bsp8/base
BSP8_CLOSED = $(abspath $(BSP8_FLOW))/results/asap7/jilin_bsp8/closed
BSP8_CLOSED_LOGS = $(abspath $(BSP8_FLOW))/logs/asap7/jilin_bsp8/closed
BSP8_TUNED = $(abspath $(BSP8_FLOW))/results/asap7/jilin_bsp8/tuned
BSP8_TUNED_LOGS = $(abspath $(BSP8_FLOW))/logs/asap7/jilin_bsp8/tuned
BSP8_ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/bsp8/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(abspath $(BSP8_FLOW)) DONT_USE_CELLS="$(DONT_USE)"

BSP8_SYNTH_INPUTS = $(SYNTH_INPUTS) $(sort $(wildcard bsp8/*.patch)) bsp8/config.mk
BSP8_FLOORPLAN_INPUTS = $(filter-out flow/macros.tcl,$(FLOORPLAN_INPUTS)) bsp8/macros.tcl

# bsp8_stamp(stage, earlier stage, inputs)
define bsp8_stamp
$(BSP8_STAMPS)/$(1): $(if $(2),$(BSP8_STAMPS)/$(2)) $(3) FORCE
	@mkdir -p $(BSP8_STAMPS)
	@{ $(if $(2),cat $(BSP8_STAMPS)/$(2);) $(if $(3),sha256sum $(3);) echo '$(DONT_USE)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage bsp8-$(1): inputs changed"; fi
endef

$(eval $(call bsp8_stamp,synth,,$(BSP8_SYNTH_INPUTS)))
$(eval $(call bsp8_stamp,floorplan,synth,$(BSP8_FLOORPLAN_INPUTS)))
$(eval $(call bsp8_stamp,place,floorplan,$(PLACE_INPUTS)))
$(eval $(call bsp8_stamp,cts,place,$(CTS_INPUTS)))
$(eval $(call bsp8_stamp,grt,cts,$(GRT_INPUTS)))
$(eval $(call bsp8_stamp,route,grt,$(ROUTE_INPUTS)))
$(eval $(call bsp8_stamp,closure,route,$(CLOSURE_INPUTS)))
$(eval $(call bsp8_stamp,setup,closure,bsp8/setup.tcl flow/modes.tcl flow/range_margin.tcl))
$(eval $(call bsp8_stamp,final,setup,$(FINAL_INPUTS) bsp8/def_stubs.py))

.PHONY: cases8 selftest8 bsp8-source bsp8-synth bsp8-floorplan bsp8-place bsp8-cts bsp8-grt bsp8-route bsp8-closure \
	bsp8-setup bsp8-final

bsp8-synth: $(BSP8_FLOW)/synth.v
bsp8-floorplan: $(BSP8_FLOW)/floorplan.odb
bsp8-place: $(BSP8_FLOW)/placed.odb
bsp8-cts: $(BSP8_FLOW)/cts.odb
bsp8-grt: $(BSP8_FLOW)/grt.odb
bsp8-route: $(BSP8_FLOW)/routed.odb
bsp8-closure: $(BSP8_FLOW)/closed.odb
bsp8-setup: $(BSP8_FLOW)/tuned.odb
bsp8-final: $(BSP8_FLOW)/final.odb

# SOURCES
bsp8-source:
	rm -rf $(BSP8_WORK)/src
	mkdir -p $(BSP8_WORK)/src
	cp -r $(BSP8_SOURCES) $(BSP8_WORK)/src/
	for patch in $(sort $(wildcard bsp8/*.patch)); do patch -p1 -s -d $(BSP8_WORK)/src < $$patch || exit 1; done

# STAGES
$(BSP8_FLOW)/synth.v: $(BSP8_STAMPS)/synth
	$(MAKE) bsp8-source
	rm -f $(BSP8_RESULTS)/1_*
	$(BSP8_ORFS) VERILOG_FILES="$$(echo $(abspath $(BSP8_WORK)/src/rtl)/*.sv)" \
	  $(BSP8_RESULTS)/1_synth.odb $(BSP8_RESULTS)/1_synth.sdc
	cp $(BSP8_RESULTS)/1_2_yosys.v $@

$(BSP8_FLOW)/floorplan.odb: $(BSP8_STAMPS)/floorplan $(BSP8_FLOW)/synth.v
	rm -f $(BSP8_RESULTS)/2_*
	$(BSP8_ORFS) -o $(BSP8_RESULTS)/1_synth.odb -o $(BSP8_RESULTS)/1_synth.sdc floorplan
	cp $(BSP8_RESULTS)/2_floorplan.odb $@

$(BSP8_FLOW)/placed.odb: $(BSP8_STAMPS)/place $(BSP8_FLOW)/floorplan.odb
	rm -f $(BSP8_RESULTS)/3_*
	$(BSP8_ORFS) -o $(BSP8_RESULTS)/2_floorplan.odb -o $(BSP8_RESULTS)/2_floorplan.sdc $(BSP8_RESULTS)/3_3_place_gp.odb
	cp $(BSP8_RESULTS)/3_3_place_gp.odb $@

$(BSP8_FLOW)/cts.odb: $(BSP8_STAMPS)/cts $(BSP8_FLOW)/placed.odb
	rm -f $(BSP8_RESULTS)/3_4_* $(BSP8_RESULTS)/3_5_* $(BSP8_RESULTS)/3_place.* $(BSP8_RESULTS)/4_*
	$(BSP8_ORFS) -o $(BSP8_RESULTS)/3_3_place_gp.odb -o $(BSP8_RESULTS)/2_floorplan.sdc $(BSP8_RESULTS)/4_cts.odb $(BSP8_RESULTS)/4_cts.sdc
	cp $(BSP8_RESULTS)/4_cts.odb $@

$(BSP8_FLOW)/grt.odb: $(BSP8_STAMPS)/grt $(BSP8_FLOW)/cts.odb
	rm -f $(BSP8_RESULTS)/5_*
	$(BSP8_ORFS) -o $(BSP8_RESULTS)/4_cts.odb -o $(BSP8_RESULTS)/4_cts.sdc $(BSP8_RESULTS)/5_1_grt.odb
	cp $(BSP8_RESULTS)/5_1_grt.odb $@

$(BSP8_FLOW)/routed.odb: $(BSP8_STAMPS)/route $(BSP8_FLOW)/grt.odb
	rm -f $(BSP8_RESULTS)/5_2_* $(BSP8_RESULTS)/5_3_* $(BSP8_RESULTS)/5_route.*
	$(BSP8_ORFS) -o $(BSP8_RESULTS)/5_1_grt.odb -o $(BSP8_RESULTS)/5_1_grt.sdc $(BSP8_RESULTS)/5_route.odb $(BSP8_RESULTS)/5_route.sdc
	cp $(BSP8_RESULTS)/5_route.odb $@

# POST-ROUTE CLOSURE
# The base's closure sessions, in the derivative's own variant "closed".
BSP8_CLOSURE = $(BSP8_ORFS) FLOW_VARIANT=closed run RUN_SCRIPT=$(CURDIR)/flow/closure.tcl

$(BSP8_FLOW)/closed.odb: $(BSP8_STAMPS)/closure $(BSP8_FLOW)/routed.odb
	mkdir -p $(BSP8_CLOSED)
	rm -f $(BSP8_CLOSED)/*
	cp $(BSP8_RESULTS)/5_route.sdc $(BSP8_CLOSED)/5_route.sdc
	$(BSP8_CLOSURE) CORNERS=slow CLOSURE_STEP=slow RUN_LOG_NAME_STEM=5_4_closure_slow \
	  CLOSURE_INPUT=$(abspath $(BSP8_FLOW)/routed.odb) CLOSURE_OUTPUT=$(BSP8_CLOSED)/5_4_closure_slow.odb
	$(BSP8_CLOSURE) CORNERS=fast CLOSURE_STEP=fast RUN_LOG_NAME_STEM=5_4_closure_fast \
	  CLOSURE_INPUT=$(BSP8_CLOSED)/5_4_closure_slow.odb CLOSURE_OUTPUT=$(BSP8_CLOSED)/5_route.odb
	$(BSP8_CLOSURE) CORNERS=slow CLOSURE_STEP=report RUN_LOG_NAME_STEM=5_4_closure_report \
	  CLOSURE_INPUT=$(BSP8_CLOSED)/5_route.odb
	cp $(BSP8_CLOSED)/5_route.odb $@

# SLEW AND SETUP REPAIR
# In the variant "tuned", the route session clones the buffers that drive nets near or over the slew
# limit and routes every net again. The swap session picks the cells of paths short at SS for a
# faster flavour, and the fast session applies them and checks hold and the electrical limits at FF.
# The route runs alone.
# The GDS is streamed again from a DEF without the wire end stubs that the stream reader would cut
# short, and the stage fails if the reader still joins a path.
BSP8_SETUP = $(BSP8_ORFS) FLOW_VARIANT=tuned run RUN_SCRIPT=$(CURDIR)/bsp8/setup.tcl

$(BSP8_FLOW)/tuned.odb: $(BSP8_STAMPS)/setup $(BSP8_FLOW)/closed.odb
	mkdir -p $(BSP8_TUNED)
	rm -f $(BSP8_TUNED)/*
	cp $(BSP8_CLOSED)/5_route.sdc $(BSP8_TUNED)/5_route.sdc
	$(BSP8_SETUP) CORNERS=slow SETUP_STEP=route RUN_LOG_NAME_STEM=5_5_setup_route \
	  SETUP_INPUT=$(abspath $(BSP8_FLOW)/closed.odb) SETUP_OUTPUT=$(BSP8_TUNED)/5_5_setup_routed.odb
	$(BSP8_SETUP) CORNERS=slow SETUP_STEP=swap RUN_LOG_NAME_STEM=5_5_setup_swap \
	  SETUP_INPUT=$(BSP8_TUNED)/5_5_setup_routed.odb SETUP_SWAPS=$(BSP8_TUNED)/5_5_setup_swaps.txt
	$(BSP8_SETUP) CORNERS=fast SETUP_STEP=fast RUN_LOG_NAME_STEM=5_5_setup_fast \
	  SETUP_INPUT=$(BSP8_TUNED)/5_5_setup_routed.odb SETUP_SWAPS=$(BSP8_TUNED)/5_5_setup_swaps.txt \
	  SETUP_OUTPUT=$(BSP8_TUNED)/5_route.odb
	cp $(BSP8_TUNED)/5_route.odb $@

$(BSP8_FLOW)/final.odb: $(BSP8_STAMPS)/final $(BSP8_FLOW)/tuned.odb
	rm -f $(BSP8_TUNED)/6_* $(BSP8_TUNED_LOGS)/6_*
	$(BSP8_ORFS) FLOW_VARIANT=tuned -o $(BSP8_TUNED)/5_route.odb -o $(BSP8_TUNED)/5_route.sdc finish
	python3 bsp8/def_stubs.py $(BSP8_TUNED)/6_final.def
	$(BSP8_ORFS) FLOW_VARIANT=tuned do-gds
	! grep "Joining path" $(BSP8_TUNED_LOGS)/6_1_merge.log
	cp $(BSP8_TUNED)/6_final.gds $(BSP8_FLOW)/final.gds
	cp $(BSP8_TUNED)/6_final.odb $@

# EIGHT-LANE CASES
cases8:
	python3 -m model.cases --lanes 8 tests/cases8

selftest8:
	python3 -m model.selftest --lanes 8 tests/cases8
