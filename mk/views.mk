VIEWS := $(BUILD)/views
RUN ?= unnamed
VIEW_CORNERS := slow typical fast
SIGNOFF_CORNERS := SS TT FF
VIEW_LEVELS := ege_shard ege_top
VIEW_MODES := func shift
VIEWS_OPENROAD := openroad -no_init -threads $(THREADS) -exit

# what the views are made of: a release build's final databases and sign-off's extraction
VIEW_INPUTS := $(foreach level,$(VIEW_LEVELS),$(addprefix $(BUILD)/$(level)/,6_final.odb 6_final.v 6_final.gds) \
  $(foreach corner,$(SIGNOFF_CORNERS),$(BUILD)/signoff/$(level)/parasitics/$(corner).spef)) \
  $(TOP)/6_final.spef $(SHARD)/abstract/ege_shard.lef \
  $(foreach corner,$(VIEW_CORNERS),$(SHARD)/abstract/ege_shard_$(corner).lib $(SHARD)/abstract/ege_shard_$(corner).insertion)

.PHONY: views views-inputs views-layout views-netlists views-parasitics views-liberty views-sdc

# the inputs are taken as they stand and never rebuilt from here; the views folder is emptied first
views: views-layout views-netlists views-parasitics views-liberty views-sdc
	cd $(VIEWS) && commit=$$(git -C $(ROOT) rev-parse HEAD) && \
	  if [ -n "$$(git -C $(ROOT) status --porcelain --untracked-files=no)" ]; then commit="$$commit+changes"; fi && \
	  { printf 'views of ege_top and ege_shard from %s\n\n' $(abspath $(BUILD)); \
	    printf '%-28s %-12s %-18s %s\n' file bytes run commit; \
	    for file in $$(ls | grep -v -e '^MANIFEST$$' -e '^logs$$'); do \
	      printf '%-28s %-12s %-18s %s\n' $$file $$(stat -c %s $$file) $(RUN) $$commit; \
	    done; } > MANIFEST
	cat $(VIEWS)/MANIFEST

views-inputs:
	@missing=0; for file in $(VIEW_INPUTS); do \
	  if [ ! -s $$file ]; then echo "views: missing input $$file"; missing=1; fi; \
	done; [ $$missing -eq 0 ]
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs

# the top's stream already holds the partitions' layout; the memories are the kit's and ship no layout
views-layout: views-inputs
	for level in $(VIEW_LEVELS); do cp $(BUILD)/$$level/6_final.gds $(VIEWS)/$$level.gds || exit 1; done
	klayout -zz -r scripts/gds_cells.py -rd gds=$(VIEWS)/ege_top.gds -rd top=ege_top -rd filled=ege_shard -rd empty=fakeram_256x128
	klayout -zz -r scripts/gds_cells.py -rd gds=$(VIEWS)/ege_shard.gds -rd top=ege_shard -rd filled= -rd empty=fakeram_256x128
	cp $(SHARD)/abstract/ege_shard.lef $(VIEWS)/ege_shard.lef

views-netlists: views-inputs
	for level in $(VIEW_LEVELS); do \
	  cp $(BUILD)/$$level/6_final.v $(VIEWS)/$$level.v && \
	  env BLOCK_ODB=$(BUILD)/$$level/6_final.odb RESULT=$(VIEWS)/$${level}_power.v \
	    $(VIEWS_OPENROAD) scripts/power_netlist.tcl > $(VIEWS)/logs/$${level}_power.log 2>&1 || \
	    { tail -20 $(VIEWS)/logs/$${level}_power.log; exit 1; }; \
	done

views-parasitics: views-inputs
	for level in $(VIEW_LEVELS); do for corner in $(SIGNOFF_CORNERS); do \
	  cp $(BUILD)/signoff/$$level/parasitics/$$corner.spef $(VIEWS)/$${level}_$$corner.spef || exit 1; \
	done; done

# the partition's views are its abstract stage's; the top's are written the same way, one corner a
# session, and the slow session writes the LEF
views-liberty: views-inputs
	for corner in $(VIEW_CORNERS); do \
	  cp $(SHARD)/abstract/ege_shard_$$corner.lib $(SHARD)/abstract/ege_shard_$$corner.insertion $(VIEWS)/ && \
	  env ABSTRACT_CORNER=$$corner BLOCK_ODB=$(TOP)/6_final.odb BLOCK_SPEF=$(TOP)/6_final.spef \
	    SHARD_LIB=$(SHARD)/abstract/ege_shard_$$corner.lib SDC=constraints/ege_top_func.sdc ABSTRACT_DIR=$(VIEWS) \
	    $(OPENROAD) flow/ege_top/abstract.tcl > $(VIEWS)/logs/ege_top_$$corner.log 2>&1 || \
	    { tail -20 $(VIEWS)/logs/ege_top_$$corner.log; exit 1; }; \
	done
	test -s $(VIEWS)/ege_top.lef

# each mode's constraints as sign-off reads them, with the partitions and memories timed by their own
# views at all three corners
VIEW_LIBS_ege_shard :=
VIEW_LIBS_ege_top := $(foreach corner,$(VIEW_CORNERS),EXTRA_LIB_$(corner)=$(SHARD)/abstract/ege_shard_$(corner).lib)

define view_sdc
env LEVEL=$(1) RUN_NAME=$(RUN) SDC=constraints/$(1)_$(2).sdc BLOCK_ODB=$(BUILD)/$(1)/6_final.odb $(VIEW_LIBS_$(1)) \
  $(foreach corner,$(SIGNOFF_CORNERS),SPEF_$(corner)=$(BUILD)/signoff/$(1)/parasitics/$(corner).spef) \
  RESULT=$(VIEWS)/$(1)_$(2).sdc $(VIEWS_OPENROAD) scripts/integration_sdc.tcl > $(VIEWS)/logs/$(1)_$(2)_sdc.log 2>&1 || \
  { tail -20 $(VIEWS)/logs/$(1)_$(2)_sdc.log; exit 1; }

endef

views-sdc: views-inputs
	$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(call view_sdc,$(level),$(mode))))
