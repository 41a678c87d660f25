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

# Cases, bench and checks that only one revision has
include $(wildcard $(foreach eco,$(BSP8_ECOS),bsp8/$(eco)/rules.mk))
