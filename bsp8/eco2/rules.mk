# RULES OF JILIN_BSP8_ECO2
BSP8_ECO2_WORK = $(call bsp8_eco_work,eco2)
BSP8_ECO2_SOURCE = $(BSP8_ECO2_WORK)/src

.PHONY: bsp8-eco2-cases bsp8-eco2-refill-wait

# EIGHT-LANE CASES
# tests.patch is written here and not by hand. The model of the revision's copy writes every case
# at eight lanes into tests/cases8 of a second copy, and the patch is the difference from the
# derivative's tests. The cases that the revision shares with the derivative come out unchanged, so
# the patch holds only the revision's own.
BSP8_ECO2_CASES = $(BSP8_ECO2_WORK)/cases
BSP8_ECO2_CASE_PATCHES = $(sort $(wildcard bsp8/*.patch)) $(filter-out bsp8/eco2/tests.patch,$(sort $(wildcard bsp8/eco2/*.patch)))

bsp8-eco2-cases:
	rm -rf $(BSP8_ECO2_CASES)
	mkdir -p $(BSP8_ECO2_CASES)/a $(BSP8_ECO2_CASES)/b
	cp -r $(BSP8_SOURCES) $(BSP8_ECO2_CASES)/a/
	for patch in $(sort $(wildcard bsp8/*.patch)); do patch -p1 -s -d $(BSP8_ECO2_CASES)/a < $$patch || exit 1; done
	cp -r $(BSP8_SOURCES) $(BSP8_ECO2_CASES)/b/
	for patch in $(BSP8_ECO2_CASE_PATCHES); do patch -p1 -s -d $(BSP8_ECO2_CASES)/b < $$patch || exit 1; done
	cd $(BSP8_ECO2_CASES)/b && python3 -m model.cases --lanes 8 tests/cases8
	cd $(BSP8_ECO2_CASES)/b && python3 -m model.selftest --lanes 8 tests/cases8
	cd $(BSP8_ECO2_CASES) && diff -ruN a/tests b/tests > tests.diff || [ $$? -eq 1 ]
	{ echo "Written by make bsp8-eco2-cases from the revision's model at eight lanes, not to be edited."; \
	  sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' $(BSP8_ECO2_CASES)/tests.diff; } > bsp8/eco2/tests.patch

# REFILL WAIT AT FOUR LANES A BANK
# The base's check, built at eight lanes from the revision's copy and run on the four-start case as
# well. Four lanes share each bank, so an eligible refill may lose 3 cycles.
BSP8_ECO2_REFILL_DEFINES = -DBSP_LANES=8 -DBSP_TOP=$(BSP8_NAME) -DBSP_CASES="tests/cases8"
BSP8_ECO2_REFILL_RUNS = +test=write_priority;+test=workload +case=workload;+test=four_start

bsp8-eco2-refill-wait:
	ECO_SOURCE=$(BSP8_ECO2_SOURCE) REFILL_DIR=$(BSP8_ECO2_WORK)/refill_wait REFILL_WAIT_LIMIT=3 \
	  REFILL_DEFINES='$(BSP8_ECO2_REFILL_DEFINES)' REFILL_CASES=tests/cases8 REFILL_RUNS='$(BSP8_ECO2_REFILL_RUNS)' \
	  REFILL_SOURCE_RULE='make bsp8-eco2-source' scripts/refill_wait.sh
