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

PACKAGE := rtl/ege_pkg.sv
WRAPPERS := rtl/sram_256x128.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
SHARD_RTL := $(PACKAGE) rtl/sram_256x128.sv rtl/clock_gate.sv $(sort $(wildcard rtl/ege_shard_*.sv)) rtl/ege_shard.sv
TOP_RTL := $(PACKAGE) $(WRAPPERS) $(sort $(filter-out $(SHARD_RTL) $(PACKAGE) $(WRAPPERS),$(wildcard rtl/*.sv)))
COMMON_FLOW := $(wildcard flow/common/*.tcl)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all ci lint bench model shard-synth shard-floorplan shard-place shard-check top-synth top-floorplan top-place top-groute signoff-early clean-flow

all: shard-place

# ---- ege_shard
SHARD := $(BUILD)/ege_shard
SHARD_ORFS := $(SHARD)/orfs/results/asap7/ege_shard/base

shard-synth: $(SHARD)/1_synth.odb
$(SHARD)/1_synth.odb: $(SHARD_RTL) flow/ege_shard/config.mk constraints/ege_shard_func.sdc
	$(STAGE) --stamp $(SHARD)/1_synth.stamp --log $(SHARD)/logs/1_synth.log \
	  --inputs $(SHARD_RTL) flow/ege_shard/config.mk constraints/ege_shard_func.sdc --outputs $@ -- \
	  bash -c 'rm -rf $(SHARD)/orfs && make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ege_shard/config.mk \
	    PROJECT_ROOT=$(ROOT) WORK_HOME=$(ROOT)/$(SHARD)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" synth && \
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
	  --inputs $^ constraints/ege_shard_func.sdc --outputs $@ -- \
	  env FLOORPLAN_ODB=$(SHARD)/2_floorplan.odb SDC=constraints/ege_shard_func.sdc RESULT=$@ $(OPENROAD) flow/ege_shard/place.tcl

clean-flow:
	rm -rf $(BUILD)/ege_shard $(BUILD)/ege_top

shard-abstract: $(SHARD)/abstract/ege_shard.lef
$(SHARD)/abstract/ege_shard.lef: $(SHARD)/3_place.odb flow/ege_shard/abstract.tcl constraints/ege_shard_func.sdc
	mkdir -p $(SHARD)/abstract
	$(STAGE) --stamp $(SHARD)/abstract_slow.stamp --log $(SHARD)/logs/abstract_slow.log --inputs $^ \
	  --outputs $(SHARD)/abstract/ege_shard_slow.lib $@ -- \
	  env ABSTRACT_CORNER=slow BLOCK_ODB=$(SHARD)/3_place.odb SDC=constraints/ege_shard_func.sdc ABSTRACT_DIR=$(SHARD)/abstract \
	  $(OPENROAD) flow/ege_shard/abstract.tcl
	$(STAGE) --stamp $(SHARD)/abstract_fast.stamp --log $(SHARD)/logs/abstract_fast.log --inputs $^ \
	  --outputs $(SHARD)/abstract/ege_shard_fast.lib -- \
	  env ABSTRACT_CORNER=fast BLOCK_ODB=$(SHARD)/3_place.odb SDC=constraints/ege_shard_func.sdc ABSTRACT_DIR=$(SHARD)/abstract \
	  $(OPENROAD) flow/ege_shard/abstract.tcl
	$(STAGE) --stamp $(SHARD)/abstract_typical.stamp --log $(SHARD)/logs/abstract_typical.log --inputs $^ \
	  --outputs $(SHARD)/abstract/ege_shard_typical.lib -- \
	  env ABSTRACT_CORNER=typical BLOCK_ODB=$(SHARD)/3_place.odb SDC=constraints/ege_shard_func.sdc ABSTRACT_DIR=$(SHARD)/abstract \
	  $(OPENROAD) flow/ege_shard/abstract.tcl

shard-check: $(SHARD)/3_place.odb
	env CHECK_LEVEL=ege_shard CHECK_ODB=$(SHARD)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# ---- ege_top
TOP := $(BUILD)/ege_top
TOP_ORFS := $(TOP)/orfs/results/asap7/ege_top/base
TOP_VIEWS := SHARD_SLOW_LIB=$(SHARD)/abstract/ege_shard_slow.lib SHARD_FAST_LIB=$(SHARD)/abstract/ege_shard_fast.lib

top-synth: $(TOP)/1_synth.odb
$(TOP)/1_synth.odb: $(TOP_RTL) flow/ege_top/config.mk constraints/ege_top_func.sdc $(SHARD)/abstract/ege_shard.lef
	$(STAGE) --stamp $(TOP)/1_synth.stamp --log $(TOP)/logs/1_synth.log \
	  --inputs $^ $(SHARD)/abstract/ege_shard_slow.lib --outputs $@ -- \
	  bash -c 'rm -rf $(TOP)/orfs && make -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/ege_top/config.mk \
	    PROJECT_ROOT=$(ROOT) WORK_HOME=$(ROOT)/$(TOP)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" synth && \
	    cp $(TOP_ORFS)/1_synth.odb $(TOP_ORFS)/1_2_yosys.v $(TOP)/ && \
	    cp $(TOP)/orfs/reports/asap7/ege_top/base/synth_stat.txt $(TOP)/synth_stat.txt'

top-floorplan: $(TOP)/2_floorplan.odb
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb flow/ege_top/floorplan.tcl flow/ege_top/pdn.tcl flow/ege_top/pin_plan.tcl flow/ege_top/settings.tcl flow/ege_top/sizes.tcl $(COMMON_FLOW)
	$(STAGE) --stamp $(TOP)/2_floorplan.stamp --log $(TOP)/logs/2_floorplan.log \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ -- \
	  env SYNTH_ODB=$(TOP)/1_synth.odb SDC=constraints/ege_top_func.sdc $(TOP_VIEWS) RESULT=$@ $(OPENROAD) flow/ege_top/floorplan.tcl

top-place: $(TOP)/3_place.odb
$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/ege_top/place.tcl flow/ege_top/settings.tcl $(COMMON_FLOW)
	$(STAGE) --stamp $(TOP)/3_place.stamp --log $(TOP)/logs/3_place.log \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ -- \
	  env FLOORPLAN_ODB=$(TOP)/2_floorplan.odb SDC=constraints/ege_top_func.sdc $(TOP_VIEWS) RESULT=$@ $(OPENROAD) flow/ege_top/place.tcl

top-groute: $(TOP)/3_groute.odb
$(TOP)/3_groute.odb: $(TOP)/3_place.odb flow/ege_top/groute.tcl $(COMMON_FLOW)
	$(STAGE) --stamp $(TOP)/3_groute.stamp --log $(TOP)/logs/3_groute.log \
	  --inputs $^ constraints/ege_top_func.sdc --outputs $@ -- \
	  env PLACE_ODB=$(TOP)/3_place.odb SDC=constraints/ege_top_func.sdc $(TOP_VIEWS) RESULT=$@ \
	  CONGESTION_REPORT=$(TOP)/congestion.rpt $(OPENROAD) flow/ege_top/groute.tcl

top-check: $(TOP)/3_place.odb
	env CHECK_LEVEL=ege_top CHECK_ODB=$(TOP)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

# ---- checks
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/run_models.sh $(BUILD)/model

ci:
	bash scripts/ci_steps.sh
