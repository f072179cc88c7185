export DESIGN_NAME = ege_shard
export DESIGN_NICKNAME = ege_shard
export PLATFORM = asap7

export SHARD_RTL ?= $(PROJECT_ROOT)/rtl/ege_pkg.sv \
                    $(PROJECT_ROOT)/rtl/sram_256x128.sv \
                    $(PROJECT_ROOT)/rtl/clock_gate.sv \
                    $(sort $(wildcard $(PROJECT_ROOT)/rtl/ege_shard_*.sv)) \
                    $(PROJECT_ROOT)/rtl/ege_shard.sv
export VERILOG_FILES = $(SHARD_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ege_shard_func.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 900
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
