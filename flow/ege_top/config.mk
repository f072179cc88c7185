export DESIGN_NAME = ege_top
export DESIGN_NICKNAME = ege_top
export PLATFORM = asap7

export TOP_RTL ?= $(PROJECT_ROOT)/rtl/ege_pkg.sv \
                  $(filter-out $(PROJECT_ROOT)/rtl/ege_pkg.sv $(PROJECT_ROOT)/rtl/ege_shard.sv $(wildcard $(PROJECT_ROOT)/rtl/ege_shard_*.sv),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ege_top_func.sdc

# the partition is a hardened block: its abstract stands for it
export SYNTH_BLACKBOXES = ege_shard
export SHARD_ABSTRACT ?= $(PROJECT_ROOT)/build/ege_shard/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(SHARD_ABSTRACT)/ege_shard.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(SHARD_ABSTRACT)/ege_shard_slow.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 900
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
