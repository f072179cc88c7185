SHELL := /bin/bash
BUILD := build
ROOT := $(CURDIR)
# every run uses the same thread count, so that runs repeat exactly
THREADS := 8
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export FLOW_DIR := $(ROOT)/flow
STAGE := python3 scripts/run_stage.py
# the flow's stages leave scan_en and test_mode free, so that shift paths are repaired too;
# sign-off reads the same SDC with both held by case analysis
OPENROAD := env EGE_SCAN_FREE=1 openroad -no_init -threads $(THREADS) -exit
# the top's detailed routes run alone, after the partition's sign-off run
ROUTE_THREADS := 14
OPENROAD_ROUTE := env EGE_SCAN_FREE=1 openroad -no_init -threads $(ROUTE_THREADS) -exit

PACKAGE := rtl/ege_pkg.sv
WRAPPERS := rtl/sram_256x128.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
SHARD_RTL := $(PACKAGE) rtl/sram_256x128.sv rtl/clock_gate.sv $(sort $(wildcard rtl/ege_shard_*.sv)) rtl/ege_shard.sv
TOP_RTL := $(PACKAGE) $(WRAPPERS) $(sort $(filter-out $(SHARD_RTL) $(PACKAGE) $(WRAPPERS),$(wildcard rtl/*.sv)))
# what the stages up to placement read, and what the later ones read besides
COMMON_FLOW := $(addprefix flow/common/,dont_use.tcl pins.tcl report_timing.tcl scan.tcl scan_stitch.tcl stage_checks.tcl views.tcl)
CTS_FLOW := $(COMMON_FLOW) flow/common/cts.tcl flow/common/clock_spine.tcl flow/common/useful_skew.tcl flow/common/port_window.tcl
GRT_FLOW := $(COMMON_FLOW) flow/common/grt.tcl
DRT_FLOW := $(COMMON_FLOW) flow/common/drt.tcl
ECO_FLOW := $(COMMON_FLOW) flow/common/extract.tcl flow/common/eco.tcl flow/common/eco_retry.sh flow/common/eco_swaps.tcl
REROUTE_FLOW := $(COMMON_FLOW) flow/common/extract.tcl flow/common/eco_reroute.tcl flow/common/drt.tcl
FINAL_FLOW := $(COMMON_FLOW) flow/common/final.tcl
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all ci signoff power-sources lint bench model shard-synth shard-floorplan shard-place shard-cts shard-grt shard-route shard-eco shard-final shard-gds shard-abstract shard-abstract-place shard-check top-synth top-floorplan top-place top-cts top-grt top-route top-reroute top-eco top-final top-gds top-check clean-flow

all: shard-place

# ---- ege_shard
SHARD := $(BUILD)/ege_shard
SHARD_ORFS := $(SHARD)/orfs/results/asap7/ege_shard/base

shard-synth: $(SHARD)/1_synth.odb
$(SHARD)/1_synth.odb: $(SHARD_RTL) flow/ege_shard/config.mk constraints/ege_shard_func.sdc
	$(STAGE) --stamp $(SHARD)/1_synth.stamp --log $(SHARD)/logs/1_synth.log \
	  --inputs $(SHARD_RTL) flow/ege_shard/config.mk constraints/ege_shard_func.sdc --outputs $@ -- \
	  bash -c 'rm -rf $(SHARD)/orfs && make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ege_shard/config.mk \
	    PROJECT_ROOT=$(ROOT) WORK_HOME=$(abspath $(SHARD))/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" synth && \
	    cp $(SHARD_ORFS)/1_synth.odb $(SHARD_ORFS)/1_2_yosys.v $(SHARD)/ && \
	    cp $(SHARD)/orfs/reports/asap7/ege_shard/base/synth_stat.txt $(SHARD)/synth_stat.txt'

shard-floorplan: $(SHARD)/2_floorplan.odb
$(SHARD)/2_floorplan.odb: $(SHARD)/1_synth.odb flow/ege_shard/floorplan.tcl flow/ege_shard/pdn.tcl flow/ege_shard/settings.tcl flow/ege_shard/sizes.tcl $(COMMON_FLOW)
	$(STAGE) --stamp $(SHARD)/2_floorplan.stamp --log $(SHARD)/logs/2_floorplan.log \
	  --inputs $^ constraints/ege_shard_func.sdc --outputs $@ -- \
	  env SYNTH_ODB=$(SHARD)/1_synth.odb SDC=constraints/ege_shard_func.sdc RESULT=$@ $(OPENROAD) flow/ege_shard/floorplan.tcl

shard-place: $(SHARD)/3_place.odb
$(SHARD)/3_place.odb: $(SHARD)/2_floorplan.odb flow/ege_shard/place.tcl flow/ege_shard/settings.tcl $(COMMON_FLOW)
	$(STAGE) --stamp $(SHARD)/3_place.stamp --log $(SHARD)/logs/3_place.log \
	  --inputs $^ constraints/ege_shard_func.sdc --outputs $@ $(SHARD)/3_place_freeze.odb -- \
	  env FLOORPLAN_ODB=$(SHARD)/2_floorplan.odb FREEZE_RESULT=$(SHARD)/3_place_freeze.odb SDC=constraints/ege_shard_func.sdc RESULT=$@ $(OPENROAD) flow/ege_shard/place.tcl

shard-cts: $(SHARD)/4_cts.odb
$(SHARD)/4_cts.odb: $(SHARD)/3_place.odb flow/ege_shard/settings.tcl flow/ege_shard/clock.tcl $(CTS_FLOW)
	$(STAGE) --stamp $(SHARD)/4_cts.stamp --log $(SHARD)/logs/4_cts.log \
	  --inputs $^ constraints/ege_shard_func.sdc --outputs $@ -- \
	  env LEVEL=ege_shard PLACE_ODB=$(SHARD)/3_place.odb SDC=constraints/ege_shard_func.sdc RESULT=$@ $(OPENROAD) flow/common/cts.tcl

shard-grt: $(SHARD)/5_1_grt.odb
$(SHARD)/5_1_grt.odb: $(SHARD)/4_cts.odb flow/ege_shard/settings.tcl flow/ege_shard/clock.tcl flow/ege_shard/route.tcl $(GRT_FLOW)
	$(STAGE) --stamp $(SHARD)/5_1_grt.stamp --log $(SHARD)/logs/5_1_grt.log \
	  --inputs $^ constraints/ege_shard_func.sdc --outputs $@ -- \
	  env LEVEL=ege_shard CTS_ODB=$(SHARD)/4_cts.odb SDC=constraints/ege_shard_func.sdc RESULT=$@ \
	  CONGESTION_REPORT=$(SHARD)/congestion.rpt $(OPENROAD) flow/common/grt.tcl

shard-route: $(SHARD)/5_2_route.odb
$(SHARD)/5_2_route.odb: $(SHARD)/5_1_grt.odb flow/ege_shard/settings.tcl flow/ege_shard/clock.tcl flow/ege_shard/route.tcl $(DRT_FLOW)
	$(STAGE) --stamp $(SHARD)/5_2_route.stamp --log $(SHARD)/logs/5_2_route.log --fail-on '\[ERROR ' \
	  --inputs $^ --outputs $@ -- \
	  env LEVEL=ege_shard GRT_ODB=$(SHARD)/5_1_grt.odb DRC_REPORT=$(SHARD)/5_route_drc.rpt RESULT=$@ \
	  $(OPENROAD) flow/common/drt.tcl

shard-eco: $(SHARD)/5_3_eco.odb
$(SHARD)/5_3_eco.odb: $(SHARD)/5_2_route.odb flow/ege_shard/settings.tcl flow/ege_shard/clock.tcl flow/ege_shard/route.tcl $(ECO_FLOW)
	$(STAGE) --stamp $(SHARD)/5_3_eco.stamp --log $(SHARD)/logs/5_3_eco.log \
	  --inputs $^ constraints/ege_shard_func.sdc --outputs $@ -- \
	  bash -c 'rm -f $(SHARD)/5_3_eco.swaps && env ROUTE_ODB=$(SHARD)/5_2_route.odb SPEF=$(SHARD)/5_3_eco.spef $(OPENROAD) flow/common/extract.tcl && \
	    env LEVEL=ege_shard ROUTE_ODB=$(SHARD)/5_2_route.odb SPEF=$(SHARD)/5_3_eco.spef DRC_REPORT=$(SHARD)/5_3_eco_drc.rpt SDC=constraints/ege_shard_func.sdc \
	    SWAPS=$(SHARD)/5_3_eco.swaps RESULT=$@ flow/common/eco_retry.sh $(SHARD)/logs/5_3_eco $(OPENROAD) flow/common/eco.tcl && \
	    if [ -f $(SHARD)/5_3_eco.swaps ]; then env ROUTE_ODB=$(SHARD)/5_2_route.odb SWAPS=$(SHARD)/5_3_eco.swaps RESULT=$@ $(OPENROAD) flow/common/eco_swaps.tcl; fi'

shard-final: $(SHARD)/6_final.odb
$(SHARD)/6_final.odb: $(SHARD)/5_3_eco.odb flow/ege_shard/settings.tcl flow/ege_shard/clock.tcl flow/ege_shard/route.tcl $(FINAL_FLOW)
	$(STAGE) --stamp $(SHARD)/6_final.stamp --log $(SHARD)/logs/6_final.log \
	  --inputs $^ constraints/ege_shard_func.sdc --outputs $@ $(SHARD)/6_final.def $(SHARD)/6_final.v $(SHARD)/6_final.spef -- \
	  env LEVEL=ege_shard ROUTE_ODB=$(SHARD)/5_3_eco.odb SDC=constraints/ege_shard_func.sdc FINAL_DIR=$(SHARD) \
	  $(OPENROAD) flow/common/final.tcl

# the stream-out is the flow's own, run on its results folder so that the layer file finds the LEFs
shard-gds: $(SHARD)/6_final.gds
$(SHARD)/6_final.gds: $(SHARD)/6_final.odb
	$(STAGE) --stamp $(SHARD)/6_gds.stamp --log $(SHARD)/logs/6_gds.log --inputs $(SHARD)/6_final.def --outputs $@ -- \
	  bash -c 'cp $(SHARD)/6_final.def $(SHARD_ORFS)/6_final.def && \
	    make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ege_shard/config.mk PROJECT_ROOT=$(ROOT) \
	      WORK_HOME=$(abspath $(SHARD))/orfs do-klayout_tech do-klayout do-gds-merged && \
	    cp $(SHARD_ORFS)/6_1_merged.gds $@'

clean-flow:
	rm -rf $(BUILD)/ege_shard $(BUILD)/ege_top

# the placed partition's abstract serves the top's synthesis, which reads only its pins
shard-abstract-place: $(SHARD)/abstract_place/ege_shard.lef
$(SHARD)/abstract_place/ege_shard.lef: $(SHARD)/3_place.odb flow/ege_shard/abstract.tcl flow/ege_shard/settings.tcl flow/ege_shard/route.tcl constraints/ege_shard_func.sdc
	mkdir -p $(SHARD)/abstract_place
	for corner in slow fast; do \
	  $(STAGE) --stamp $(SHARD)/abstract_place_$$corner.stamp --log $(SHARD)/logs/abstract_place_$$corner.log --inputs $^ \
	    --outputs $(SHARD)/abstract_place/ege_shard_$$corner.lib -- \
	    env ABSTRACT_CORNER=$$corner BLOCK_ODB=$(SHARD)/3_place.odb SDC=constraints/ege_shard_func.sdc \
	    ABSTRACT_DIR=$(SHARD)/abstract_place $(OPENROAD) flow/ege_shard/abstract.tcl || exit 1; \
	done

# the routed partition's views, one corner a session, with its extracted parasitics
shard-abstract: $(SHARD)/abstract/ege_shard.lef
$(SHARD)/abstract/ege_shard.lef: $(SHARD)/6_final.odb $(SHARD)/6_final.spef flow/ege_shard/abstract.tcl flow/ege_shard/settings.tcl flow/ege_shard/route.tcl constraints/ege_shard_func.sdc
	mkdir -p $(SHARD)/abstract
	for corner in slow fast typical; do \
	  $(STAGE) --stamp $(SHARD)/abstract_$$corner.stamp --log $(SHARD)/logs/abstract_$$corner.log --inputs $^ \
	    --outputs $(SHARD)/abstract/ege_shard_$$corner.lib $(SHARD)/abstract/ege_shard_$$corner.insertion -- \
	    env ABSTRACT_CORNER=$$corner BLOCK_ODB=$(SHARD)/6_final.odb BLOCK_SPEF=$(SHARD)/6_final.spef \
	    SDC=constraints/ege_shard_func.sdc ABSTRACT_DIR=$(SHARD)/abstract $(OPENROAD) flow/ege_shard/abstract.tcl || exit 1; \
	done

shard-check: $(SHARD)/3_place.odb
	env CHECK_LEVEL=ege_shard CHECK_ODB=$(SHARD)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# ---- ege_top
TOP := $(BUILD)/ege_top
TOP_ORFS := $(TOP)/orfs/results/asap7/ege_top/base
# placement times the partitions by their placed views, the stages from the clock tree on by their routed ones
PLACE_VIEWS := SHARD_SLOW_LIB=$(SHARD)/abstract_place/ege_shard_slow.lib SHARD_FAST_LIB=$(SHARD)/abstract_place/ege_shard_fast.lib
TOP_VIEWS := SHARD_SLOW_LIB=$(SHARD)/abstract/ege_shard_slow.lib SHARD_FAST_LIB=$(SHARD)/abstract/ege_shard_fast.lib SHARD_INSERTION=$(SHARD)/abstract/ege_shard_slow.insertion

top-synth: $(TOP)/1_synth.odb
$(TOP)/1_synth.odb: $(TOP_RTL) flow/ege_top/config.mk constraints/ege_top_func.sdc $(SHARD)/abstract_place/ege_shard.lef
	$(STAGE) --stamp $(TOP)/1_synth.stamp --log $(TOP)/logs/1_synth.log \
	  --inputs $^ --outputs $@ -- \
	  bash -c 'rm -rf $(TOP)/orfs && make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ege_top/config.mk SHARD_ABSTRACT=$(abspath $(SHARD))/abstract_place \
	    PROJECT_ROOT=$(ROOT) WORK_HOME=$(abspath $(TOP))/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" synth && \
	    cp $(TOP_ORFS)/1_synth.odb $(TOP_ORFS)/1_2_yosys.v $(TOP)/ && \
	    cp $(TOP)/orfs/reports/asap7/ege_top/base/synth_stat.txt $(TOP)/synth_stat.txt'

top-floorplan: $(TOP)/2_floorplan.odb
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb flow/ege_top/floorplan.tcl flow/ege_top/pdn.tcl flow/ege_top/pin_plan.tcl flow/ege_top/settings.tcl flow/ege_top/layer_rc.tcl flow/ege_top/sizes.tcl $(COMMON_FLOW)
	$(STAGE) --stamp $(TOP)/2_floorplan.stamp --log $(TOP)/logs/2_floorplan.log \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ -- \
	  env SYNTH_ODB=$(TOP)/1_synth.odb SDC=constraints/ege_top_func.sdc $(PLACE_VIEWS) RESULT=$@ $(OPENROAD) flow/ege_top/floorplan.tcl

top-place: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/ege_top/place.tcl flow/ege_top/settings.tcl flow/ege_top/layer_rc.tcl $(COMMON_FLOW)
	$(STAGE) --stamp $(TOP)/3_place.stamp --log $(TOP)/logs/3_place.log \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ $(TOP)/3_place_freeze.odb -- \
	  env FLOORPLAN_ODB=$(TOP)/2_floorplan.odb FREEZE_RESULT=$(TOP)/3_place_freeze.odb SDC=constraints/ege_top_func.sdc $(PLACE_VIEWS) RESULT=$@ $(OPENROAD) flow/ege_top/place.tcl

TOP_LIBS := $(SHARD)/abstract/ege_shard_slow.lib $(SHARD)/abstract/ege_shard_fast.lib $(SHARD)/abstract/ege_shard_slow.insertion
# the views come with the abstract
$(TOP_LIBS): $(SHARD)/abstract/ege_shard.lef ;

top-cts: $(TOP)/4_cts.odb
$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/ege_top/settings.tcl flow/ege_top/layer_rc.tcl flow/ege_top/clock.tcl $(CTS_FLOW) $(TOP_LIBS)
	$(STAGE) --stamp $(TOP)/4_cts.stamp --log $(TOP)/logs/4_cts.log \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ -- \
	  env LEVEL=ege_top PLACE_ODB=$(TOP)/3_place.odb SDC=constraints/ege_top_func.sdc $(TOP_VIEWS) RESULT=$@ \
	  $(OPENROAD) flow/common/cts.tcl

top-grt: $(TOP)/5_1_grt.odb
$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/ege_top/settings.tcl flow/ege_top/layer_rc.tcl flow/ege_top/clock.tcl flow/ege_top/route.tcl $(GRT_FLOW) $(TOP_LIBS)
	$(STAGE) --stamp $(TOP)/5_1_grt.stamp --log $(TOP)/logs/5_1_grt.log \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ -- \
	  env LEVEL=ege_top CTS_ODB=$(TOP)/4_cts.odb SDC=constraints/ege_top_func.sdc $(TOP_VIEWS) RESULT=$@ \
	  CONGESTION_REPORT=$(TOP)/congestion.rpt $(OPENROAD) flow/common/grt.tcl

top-route: $(TOP)/5_2_route.odb
$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb flow/ege_top/settings.tcl flow/ege_top/layer_rc.tcl flow/ege_top/clock.tcl flow/ege_top/route.tcl $(DRT_FLOW) $(SHARD)/abstract/ege_shard.lef
	$(STAGE) --stamp $(TOP)/5_2_route.stamp --log $(TOP)/logs/5_2_route.log --fail-on '\[ERROR ' \
	  --inputs $^ --outputs $@ -- \
	  env LEVEL=ege_top GRT_ODB=$(TOP)/5_1_grt.odb DRC_REPORT=$(TOP)/5_route_drc.rpt RESULT=$@ PARTITION_LEF=$(SHARD)/abstract/ege_shard.lef \
	  $(OPENROAD_ROUTE) flow/common/drt.tcl

# trial stage, outside the release chain: the repair with new cells goes onto the database before
# detailed route, timed on a first route's extraction, and the top is routed again from the updated
# guides; its trial read worse than the first route (run record top_reroute_1)
top-reroute: $(TOP)/5_2_reroute.odb
$(TOP)/5_2_reroute.odb: $(TOP)/5_2_route.odb $(TOP)/5_1_grt.odb flow/ege_top/settings.tcl flow/ege_top/layer_rc.tcl flow/ege_top/clock.tcl flow/ege_top/route.tcl $(REROUTE_FLOW) $(TOP_LIBS) $(SHARD)/abstract/ege_shard.lef
	$(STAGE) --stamp $(TOP)/5_2_reroute.stamp --log $(TOP)/logs/5_2_reroute.log --fail-on '\[ERROR ' \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ -- \
	  bash -c 'env ROUTE_ODB=$(TOP)/5_2_route.odb SPEF=$(TOP)/5_2_route.spef $(OPENROAD) flow/common/extract.tcl && \
	    env LEVEL=ege_top GRT_ODB=$(TOP)/5_1_grt.odb SPEF=$(TOP)/5_2_route.spef SDC=constraints/ege_top_func.sdc $(TOP_VIEWS) \
	    RESULT=$(TOP)/5_2_eco_grt.odb $(OPENROAD) flow/common/eco_reroute.tcl && \
	    env LEVEL=ege_top GRT_ODB=$(TOP)/5_2_eco_grt.odb DRC_REPORT=$(TOP)/5_2_reroute_drc.rpt RESULT=$@ PARTITION_LEF=$(SHARD)/abstract/ege_shard.lef \
	    $(OPENROAD_ROUTE) flow/common/drt.tcl'

top-eco: $(TOP)/5_3_eco.odb
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb flow/ege_top/settings.tcl flow/ege_top/layer_rc.tcl flow/ege_top/clock.tcl flow/ege_top/route.tcl $(ECO_FLOW) $(TOP_LIBS)
	$(STAGE) --stamp $(TOP)/5_3_eco.stamp --log $(TOP)/logs/5_3_eco.log \
	  --inputs $^ constraints/ege_top_func.sdc constraints/ege_top_eco.sdc --outputs $@ -- \
	  bash -c 'rm -f $(TOP)/5_3_eco.swaps && env ROUTE_ODB=$(TOP)/5_2_route.odb SPEF=$(TOP)/5_3_eco.spef $(OPENROAD) flow/common/extract.tcl && \
	    env LEVEL=ege_top ROUTE_ODB=$(TOP)/5_2_route.odb SPEF=$(TOP)/5_3_eco.spef DRC_REPORT=$(TOP)/5_3_eco_drc.rpt SDC=constraints/ege_top_eco.sdc $(TOP_VIEWS) \
	    ECO_HOLD_MARGIN=3 SWAPS=$(TOP)/5_3_eco.swaps RESULT=$@ flow/common/eco_retry.sh $(TOP)/logs/5_3_eco $(OPENROAD) flow/common/eco.tcl && \
	    if [ -f $(TOP)/5_3_eco.swaps ]; then env ROUTE_ODB=$(TOP)/5_2_route.odb SWAPS=$(TOP)/5_3_eco.swaps RESULT=$@ $(OPENROAD) flow/common/eco_swaps.tcl; fi'

top-final: $(TOP)/6_final.odb
$(TOP)/6_final.odb: $(TOP)/5_3_eco.odb flow/ege_top/settings.tcl flow/ege_top/layer_rc.tcl flow/ege_top/clock.tcl flow/ege_top/route.tcl $(FINAL_FLOW) $(TOP_LIBS)
	$(STAGE) --stamp $(TOP)/6_final.stamp --log $(TOP)/logs/6_final.log \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef -- \
	  env LEVEL=ege_top ROUTE_ODB=$(TOP)/5_3_eco.odb SDC=constraints/ege_top_func.sdc $(TOP_VIEWS) FINAL_DIR=$(TOP) \
	  $(OPENROAD) flow/common/final.tcl

# the partition's stream is merged into the top's
top-gds: $(TOP)/6_final.gds
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SHARD)/6_final.gds
	$(STAGE) --stamp $(TOP)/6_gds.stamp --log $(TOP)/logs/6_gds.log --inputs $(TOP)/6_final.def $(SHARD)/6_final.gds --outputs $@ -- \
	  bash -c 'cp $(TOP)/6_final.def $(TOP_ORFS)/6_final.def && \
	    make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ege_top/config.mk PROJECT_ROOT=$(ROOT) \
	      WORK_HOME=$(abspath $(TOP))/orfs SHARD_ABSTRACT=$(abspath $(SHARD))/abstract ADDITIONAL_GDS=$(abspath $(SHARD))/6_final.gds \
	      do-klayout_tech do-klayout do-gds-merged && \
	    cp $(TOP_ORFS)/6_1_merged.gds $@'

top-check: $(TOP)/3_place.odb
	env CHECK_LEVEL=ege_top CHECK_ODB=$(TOP)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# the top's supply feed points for sign-off, a bump array over its M9 straps; the file is committed
BUMP_PITCH := 40
BUMP_PAD := 16
power-sources: $(TOP)/2_floorplan.odb scripts/power_sources.tcl
	env TOP_ODB=$(TOP)/2_floorplan.odb BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) RESULT=signoff/ege_top.power.toml \
	  openroad -no_init -exit scripts/power_sources.tcl

# ---- checks
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/run_models.sh $(BUILD)/model

ci:
	bash scripts/ci_steps.sh ci

# every level to GDS, both sign-off runs and the project's own scripts; hours, so outside CI
signoff:
	bash scripts/ci_steps.sh signoff

# gate-level scan shift and four-state simulations of the final netlists
include mk/gate.mk

# hand-off views of both levels from the final databases and sign-off's extraction (RUN names the run)
include mk/views.mk
