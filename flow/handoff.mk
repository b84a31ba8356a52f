# TARGETS
# handoff: build/handoff/frozen/{prach_ant,prach_top}; handoff-eco: build/handoff/eco/... from HANDOFF_ECO_*
# Sources by absolute path: the flow's rules for them never run from here, a missing one stops the target.
.PHONY: handoff handoff-eco

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# SPEF file names of the sign-off's extraction corners
handoff_spef_slow := slow_1p08V_125C
handoff_spef_typical := typ_1p20V_25C
handoff_spef_fast := fast_1p32V_m40C

# SOURCES OF THE FROZEN LAYOUTS
HANDOFF_FROZEN_ANT_ABSTRACT ?= build/prach_ant/abstract
HANDOFF_FROZEN_ANT_FINAL ?= build/prach_ant/final
HANDOFF_FROZEN_ANT_SIGNOFF ?= build/signoff/prach_ant.full
HANDOFF_FROZEN_TOP_VIEWS ?= build/prach_top/views
HANDOFF_FROZEN_TOP_FINAL ?= build/prach_top/final
HANDOFF_FROZEN_TOP_SIGNOFF ?= build/signoff/prach_top.full
HANDOFF_FROZEN_SDC ?= flow/sdc

# SOURCES OF THE ECO LAYOUTS
HANDOFF_ECO_ANT_ABSTRACT ?= build/prach_ant_eco/abstract
HANDOFF_ECO_ANT_GDS ?= build/prach_ant_eco/eco.gds
HANDOFF_ECO_ANT_SIGNOFF ?= build/signoff/prach_ant_eco.full
HANDOFF_ECO_TOP_VIEWS ?= build/prach_top_eco/views
HANDOFF_ECO_TOP_GDS ?= build/prach_top_eco/eco.gds
HANDOFF_ECO_TOP_SIGNOFF ?= build/signoff/prach_top_eco.full
HANDOFF_ECO_SDC ?= flow/sdc

# ONE COPIED FILE
# $(1) destination, $(2) source, $(3) list of the level's files
define handoff_copy
$(1): $(abspath $(2))
	@mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
handoff_source.$(1) := $(abspath $(2))
$(3) += $(1)
endef

# ONE LEVEL
# $(1) destination folder, $(2) level name, $(3) list of its files, $(4) the GDS, $(5) the LEF,
# $(6) the folder of its Liberty views, $(7) the netlist, $(8) the sign-off run, $(9) the SDC folder
define handoff_level
$(3) :=
$$(eval $$(call handoff_copy,$(1)/$(2).gds,$(4),$(3)))
$$(eval $$(call handoff_copy,$(1)/$(2).lef,$(5),$(3)))
$$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_copy,$(1)/$(2)_$$(corner).lib,$(6)/$(2)_$$(corner).lib,$(3))))
$$(eval $$(call handoff_copy,$(1)/$(2).v,$(7),$(3)))
$$(eval $$(call handoff_copy,$(1)/$(2).pg.v,$(8)/layout/final.pg.v,$(3)))
$$(foreach corner,$(HANDOFF_CORNERS),$$(eval $$(call handoff_copy,$(1)/$(2)_$$(corner).spef,$(8)/parasitics/$$(handoff_spef_$$(corner)).spef,$(3))))
$$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_copy,$(1)/$(2).$$(mode).sdc,$(9)/$(2).$$(mode).sdc,$(3))))

# MANIFEST: each copy's sha256, checked against its source's, and the source
$(1)/MANIFEST.txt: $$($(3))
	@{ \
	  echo "hand-off views of $(2)"; \
	  echo "tree $$$$(git rev-parse HEAD 2>/dev/null || echo unknown)$$$$(git diff --quiet HEAD 2>/dev/null || echo ', with changes')"; \
	  echo "sha256 file source"; \
	} > $$@.part
	@set -e; $$(foreach file,$$($(3)),\
	  copy=$$$$(sha256sum < $$(file) | cut -d' ' -f1); \
	  original=$$$$(sha256sum < $$(handoff_source.$$(file)) | cut -d' ' -f1); \
	  test "$$$$copy" = "$$$$original" || { echo "handoff: $$(file) differs from $$(handoff_source.$$(file))" >&2; exit 1; }; \
	  echo "$$$$copy $$(notdir $$(file)) $$(handoff_source.$$(file))" >> $$@.part;)
	mv $$@.part $$@
	@echo "handoff: $$@, $$(words $$($(3))) files"
endef

# FROZEN INSTANCE
handoff_frozen := $(HANDOFF_DIR)/frozen
$(eval $(call handoff_level,$(handoff_frozen)/prach_ant,prach_ant,handoff_frozen_ant,\
  $(HANDOFF_FROZEN_ANT_FINAL)/final.gds,$(HANDOFF_FROZEN_ANT_ABSTRACT)/prach_ant.lef,\
  $(HANDOFF_FROZEN_ANT_ABSTRACT),$(HANDOFF_FROZEN_ANT_ABSTRACT)/prach_ant.v,\
  $(HANDOFF_FROZEN_ANT_SIGNOFF),$(HANDOFF_FROZEN_SDC)))
$(eval $(call handoff_level,$(handoff_frozen)/prach_top,prach_top,handoff_frozen_top,\
  $(HANDOFF_FROZEN_TOP_FINAL)/final.gds,$(HANDOFF_FROZEN_TOP_VIEWS)/prach_top.lef,\
  $(HANDOFF_FROZEN_TOP_VIEWS),$(HANDOFF_FROZEN_TOP_VIEWS)/prach_top.v,\
  $(HANDOFF_FROZEN_TOP_SIGNOFF),$(HANDOFF_FROZEN_SDC)))

handoff: $(handoff_frozen)/prach_ant/MANIFEST.txt $(handoff_frozen)/prach_top/MANIFEST.txt

# ECO INSTANCE
handoff_eco := $(HANDOFF_DIR)/eco
$(eval $(call handoff_level,$(handoff_eco)/prach_ant,prach_ant,handoff_eco_ant,\
  $(HANDOFF_ECO_ANT_GDS),$(HANDOFF_ECO_ANT_ABSTRACT)/prach_ant.lef,\
  $(HANDOFF_ECO_ANT_ABSTRACT),$(HANDOFF_ECO_ANT_ABSTRACT)/prach_ant.v,\
  $(HANDOFF_ECO_ANT_SIGNOFF),$(HANDOFF_ECO_SDC)))
$(eval $(call handoff_level,$(handoff_eco)/prach_top,prach_top,handoff_eco_top,\
  $(HANDOFF_ECO_TOP_GDS),$(HANDOFF_ECO_TOP_VIEWS)/prach_top.lef,\
  $(HANDOFF_ECO_TOP_VIEWS),$(HANDOFF_ECO_TOP_VIEWS)/prach_top.v,\
  $(HANDOFF_ECO_TOP_SIGNOFF),$(HANDOFF_ECO_SDC)))

handoff-eco: $(handoff_eco)/prach_ant/MANIFEST.txt $(handoff_eco)/prach_top/MANIFEST.txt
