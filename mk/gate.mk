GATE_LEVELS := ege_shard ege_top
LEVEL ?= $(GATE_LEVELS)
GATE_WORK ?= $(BUILD)/gate

# GATE_STAGE=3_place takes the placed databases
GATE_STAGE ?= 6_final

# the top's netlist instantiates the partition, so the partition's netlist of the same stage goes with it
GATE_NETLISTS_ege_shard = $(BUILD)/ege_shard/$(GATE_STAGE).odb
GATE_NETLISTS_ege_top = $(BUILD)/ege_top/$(GATE_STAGE).odb $(BUILD)/ege_shard/$(GATE_STAGE).odb

.PHONY: scan-shift fourstate

# the databases are taken as they stand and never rebuilt from here, and a missing one fails the run
scan-shift: $(addprefix scan-shift-,$(LEVEL))
scan-shift-%:
	python3 scripts/scan_shift.py $* $(GATE_NETLISTS_$*) --work $(GATE_WORK)/$*_$(GATE_STAGE)_scan

fourstate: $(addprefix fourstate-,$(LEVEL))
fourstate-%:
	python3 scripts/fourstate_sim.py $* $(GATE_NETLISTS_$*) --work $(GATE_WORK)/$*_$(GATE_STAGE)_fourstate
