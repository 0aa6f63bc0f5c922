# faenza-nx build, test and implementation flow

PYTHON ?= python3
BUILD ?= build
SPEED ?= 8
SEEDS ?= 1 2 3 4

# Committed seed of each part, fixed before the results
SEED_8 ?= 1
SEED_7 ?= 1
SEED ?= $(SEED_$(SPEED))

RTL := rtl/nx_pkg.sv $(filter-out rtl/nx_pkg.sv,$(sort $(wildcard rtl/*.sv)))
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)
LPF := constraints/nx_top.lpf
STAGE := $(PYTHON) flow/stage.py
export PYTHONPATH := $(CURDIR)/tools

.PHONY: ci lint pytest constraints unit tb-smoke tb-smoke-icarus tb-scenarios tb-all coverage xcheck synth gate \
  crossings pack pnr seeds crossing-report path-report io-budget bit ooc model release release-simulation \
  release-implementation release-part planted clean

ci: lint pytest constraints unit tb-smoke tb-smoke-icarus tb-scenarios xcheck synth crossings pack planted

# Lint
lint:
	verilator --lint-only -Wall --timing flow/lint.vlt tb/models/ecp5_io_models.sv $(RTL) --top-module nx_top

# Compiler and flow check tests
pytest:
	$(PYTHON) -m pytest -q tests

# Pin and clock constraints
constraints:
	$(PYTHON) flow/check_constraints.py $(LPF)

# Unit and top-level testbenches
unit:
	$(PYTHON) flow/run_unit.py --build $(BUILD)/unit

tb-smoke:
	$(PYTHON) tb/run_tb.py smoke_short --sim verilator --build $(BUILD)/tb

tb-smoke-icarus:
	$(PYTHON) tb/run_tb.py smoke_short --sim icarus --build $(BUILD)/tb-icarus

# Short fault, program and reset scenarios that fit the CI time. Five run side by side, longest
# first by the durations that tb/run_tb.py printed in a CI run at de95a38, so that no long one
# is left to run alone at the end.
CI_SCENARIOS := faults parity frames_slip2 frames_extra frames_short late_step link_lost_frame \
  host_reset_cut registers relock_swap drop_at_close_48 mixed_lengths board_reset_swap \
  ref_loss_swap reset_first drop_at_hold drop_at_close_16 port_drop_both side_restart \
  swap_skew_80 host_flags host_load collide_program align_timeout deskew_lost wait_missed_128_32 \
  wait_held_128_32 deskew_crc wait_ahead_128_32 paused_swap_p4 length_extremes silent_port_alone \
  partner_lock_loss late_mask_edge hold_mismatch_16 early_end_long dead_tap paused_swap_p2 \
  early_end_long_p4 pause_extra_crc paused_swap_p1 majority_behind majority_one_ahead hold_limit \
  pause_extra_cycle paused_swap_p3 majority_one_behind hold_mismatch_8 wait_missed_40_8 \
  wait_held_40_8 vote_minority wait_ahead_40_8

tb-scenarios:
	$(PYTHON) tb/run_tb.py $(CI_SCENARIOS) --sim verilator --jobs 5 --build $(BUILD)/tb-scenarios

# Every top-level scenario, outside CI
tb-all:
	mkdir -p $(BUILD)/tb-all
	$(PYTHON) tb/run_tb.py all --sim verilator --jobs 6 --build $(BUILD)/tb-all > $(BUILD)/tb-all/output.txt; \
	  status=$$?; cat $(BUILD)/tb-all/output.txt; \
	  $(PYTHON) flow/scenario_summary.py $(BUILD)/tb-all/output.txt $(BUILD)/tb-all > $(BUILD)/tb-all/summary.md || status=1; \
	  cat $(BUILD)/tb-all/summary.md; exit $$status

# Line coverage of rtl/ over every top-level scenario, outside CI. The unit testbenches are
# reported beside the total and do not count toward it.
coverage:
	$(PYTHON) flow/coverage.py --build $(BUILD)/coverage --jobs 4 --units

# Four-state run: no unknown output once reset has ended
xcheck:
	$(PYTHON) flow/run_unit.py --sims icarus --build $(BUILD)/xcheck tb/tb_xcheck.sv

# Synthesis of the whole design
$(BUILD)/synth/nx_top.json: $(RTL) flow/synth.tcl
	mkdir -p $(BUILD)/synth
	BUILD=$(BUILD) RTL="$(RTL)" $(STAGE) --stamp $(BUILD)/synth/stamp --inputs $(RTL) flow/synth.tcl \
	  --outputs $@ $(BUILD)/synth/stat.txt -- yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/nx_top.json
	$(PYTHON) flow/check_synth.py $(BUILD)/synth/stat.txt

# Smoke scenario on the synthesized netlist, with the installed cell models and the
# project's models of the cells that have none
GATE_TIMEOUT ?= 3600

$(BUILD)/gate/nx_top.v: $(BUILD)/synth/nx_top.json flow/gate.tcl
	mkdir -p $(BUILD)/gate
	BUILD=$(BUILD) $(STAGE) --stamp $(BUILD)/gate/stamp --inputs $(BUILD)/synth/nx_top.json flow/gate.tcl \
	  --outputs $@ $(BUILD)/gate/nx_top.json -- yosys -q -l $(BUILD)/gate/yosys.log -c flow/gate.tcl

gate: synth $(BUILD)/gate/nx_top.v
	$(PYTHON) flow/check_cell_models.py --netlist $(BUILD)/gate/nx_top.json
	$(PYTHON) tb/run_tb.py smoke_short --sim verilator --dut netlist --netlist $(BUILD)/gate/nx_top.v \
	  --timeout $(GATE_TIMEOUT) --build $(BUILD)/gate/tb

# Clock crossings of the netlist against the specification's list
crossings: synth
	mkdir -p $(BUILD)/crossings
	$(PYTHON) flow/check_crossings.py $(BUILD)/synth/nx_top.json --output $(BUILD)/crossings/crossings.json

# Packing against the real pin constraints
pack: synth
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --json $(BUILD)/synth/nx_top.json \
	  --lpf $(LPF) --pack-only --log $(BUILD)/pack/nextpnr.log
	$(PYTHON) flow/check_pack.py $(BUILD)/pack/nextpnr.log

# Place and route, one seed. FLOORPLAN= (empty) places without region constraints, into a
# folder of its own so that both can be compared.
FLOORPLAN ?= flow/floorplan.py
PNR_DIR = $(BUILD)/pnr/s$(SPEED)-$(SEED)$(if $(FLOORPLAN),,-free)

pnr: synth
	mkdir -p $(PNR_DIR)
	$(STAGE) --stamp $(PNR_DIR)/stamp \
	  --inputs $(BUILD)/synth/nx_top.json $(LPF) flow/pnr.sh $(FLOORPLAN) --outputs $(PNR_DIR)/nextpnr.log -- \
	  flow/pnr.sh $(BUILD)/synth/nx_top.json $(LPF) $(SPEED) $(SEED) $(PNR_DIR) $(FLOORPLAN)
	$(PYTHON) flow/timing_report.py $(PNR_DIR)

# Four seeds side by side, one core each. Every seed is reported, and the part passes when
# the committed seed and at least one other meet every clock.
seeds: synth
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS)); \
	  $(PYTHON) flow/seed_summary.py --committed $(SEED) \
	  $(foreach seed,$(SEEDS),$(BUILD)/pnr/s$(SPEED)-$(seed)$(if $(FLOORPLAN),,-free))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# Routed delay and skew of every crossing, from the SDF of a routed run. nextpnr does not
# time paths between unrelated clocks.
CROSSING_DIR = $(BUILD)/crossings/s$(SPEED)-$(SEED)$(if $(FLOORPLAN),,-free)

# The release runs the netlist check once for both parts and passes CROSSING_CHECK= to each
CROSSING_CHECK ?= crossings

crossing-report: $(CROSSING_CHECK)
	@test -f $(PNR_DIR)/routed.json || { echo "no routed design in $(PNR_DIR), run make pnr first"; exit 1; }
	mkdir -p $(CROSSING_DIR)
	nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --json $(PNR_DIR)/routed.json --lpf $(LPF) \
	  --no-pack --no-place --no-route --sdf $(CROSSING_DIR)/routed.sdf --log $(CROSSING_DIR)/nextpnr.log --quiet
	$(PYTHON) flow/crossing_report.py $(BUILD)/crossings/crossings.json $(CROSSING_DIR)/routed.sdf \
	  --output $(CROSSING_DIR)/crossings.md

# Worst paths of every clock of a routed run, with their logic and routing delay
PATH_DIR = $(BUILD)/paths/s$(SPEED)-$(SEED)$(if $(FLOORPLAN),,-free)

path-report:
	@test -f $(PNR_DIR)/routed.json || { echo "no routed design in $(PNR_DIR), run make pnr first"; exit 1; }
	mkdir -p $(PATH_DIR)
	nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --json $(PNR_DIR)/routed.json --lpf $(LPF) \
	  --no-pack --no-place --no-route --sdf $(PATH_DIR)/routed.sdf --log $(PATH_DIR)/nextpnr.log --quiet
	$(PYTHON) flow/path_report.py $(PATH_DIR)/routed.sdf --log $(PNR_DIR)/nextpnr.log --output $(PATH_DIR)/paths.md

# External interface budgets from a routed run, with the SDF that nextpnr writes from it
IO_BUDGET_DIR = $(BUILD)/io_budget/s$(SPEED)-$(SEED)$(if $(FLOORPLAN),,-free)
COMMIT ?= $(shell git rev-parse --short HEAD)

io-budget:
	@test -f $(PNR_DIR)/routed.json || { echo "no routed design in $(PNR_DIR), run make pnr first"; exit 1; }
	mkdir -p $(IO_BUDGET_DIR)
	nextpnr-ecp5 --85k --package CABGA554 --speed $(SPEED) --json $(PNR_DIR)/routed.json --lpf $(LPF) \
	  --no-pack --no-place --no-route --sdf $(IO_BUDGET_DIR)/routed.sdf --log $(IO_BUDGET_DIR)/nextpnr.log --quiet
	$(PYTHON) flow/io_budget.py $(PNR_DIR) --sdf $(IO_BUDGET_DIR)/routed.sdf --commit $(COMMIT) --speed $(SPEED) \
	  --output $(IO_BUDGET_DIR)/io_budget.rst

# Bitstream of a routed run, packed only when its timing is met
bit:
	@test -f $(PNR_DIR)/nx_top.config || { echo "no routed design in $(PNR_DIR), run make pnr first"; exit 1; }
	$(PYTHON) flow/timing_report.py $(PNR_DIR)
	mkdir -p $(BUILD)/bit
	ecppack --input $(PNR_DIR)/nx_top.config --bit $(BUILD)/bit/nx_top_s$(SPEED)-$(SEED).bit
	ls -l $(BUILD)/bit/nx_top_s$(SPEED)-$(SEED).bit

# Each unit out of context on -8 and -7, tabled against its clock plus a third
ooc:
	BUILD=$(abspath $(BUILD))/ooc-engine yosys -q -c flow/ooc_engine.tcl
	BUILD=$(abspath $(BUILD))/ooc-core yosys -q -c flow/ooc_core.tcl
	BUILD=$(abspath $(BUILD))/ooc-link yosys -q -c flow/ooc_link.tcl
	$(PYTHON) flow/ooc_report.py $(BUILD)/ooc-engine/*_[78]_*.log $(BUILD)/ooc-core/*_[78]_*.log \
	  $(BUILD)/ooc-link/*_[78]_*.log --output $(BUILD)/ooc-report.md

# Link recovery model in Rumur, as written and with each rule reversed, outside CI
model:
	$(PYTHON) model/run_model.py --build $(abspath $(BUILD))/model

# Every result from the committed files. The simulation half (CI, every scenario, coverage, the
# smoke scenario on the netlist) and the implementation half (four seeds of each part with the
# committed seed's crossing report, interface budgets and bitstream, out of context) run side
# by side after one synthesis, each going on past a failure so that every result is reported.
release-simulation: ci tb-all coverage gate

release-part: seeds crossing-report io-budget bit

release-implementation:
	$(MAKE) crossings > $(BUILD)/release-crossings.log 2>&1; crossings=$$?; \
	  $(MAKE) -k release-part SPEED=8 CROSSING_CHECK= > $(BUILD)/release-part-8.log 2>&1 & \
	  $(MAKE) -k release-part SPEED=7 CROSSING_CHECK= > $(BUILD)/release-part-7.log 2>&1; \
	  seven=$$?; wait $$!; eight=$$?; \
	  $(MAKE) ooc; ooc=$$?; \
	  echo "release: crossings exit $$crossings, -8 exit $$eight, -7 exit $$seven, ooc exit $$ooc"; \
	  test $$crossings -eq 0 && test $$eight -eq 0 && test $$seven -eq 0 && test $$ooc -eq 0

release:
	mkdir -p $(BUILD)
	$(MAKE) synth
	$(MAKE) -k release-simulation > $(BUILD)/release-simulation.log 2>&1 & \
	  $(MAKE) -k release-implementation > $(BUILD)/release-implementation.log 2>&1; \
	  implementation=$$?; wait $$!; simulation=$$?; \
	  echo "release: simulation half exit $$simulation, implementation half exit $$implementation"; \
	  test $$simulation -eq 0 && test $$implementation -eq 0

# Planted faults
planted:
	$(PYTHON) flow/planted.py run --build $(abspath $(BUILD))/planted

clean:
	rm -rf $(BUILD)/*
