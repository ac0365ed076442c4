# SETTINGS
FLOW           := $(BUILD)/flow
FLOW_TOP       ?= repeater_top
FLOW_RTL       ?= $(sort $(wildcard rtl/*.v rtl/*/*.v))
FLOW_INCLUDE   ?= rtl/common
FLOW_LPF       ?= constraints/$(FLOW_TOP).lpf
FLOW_CLOCKS    ?= flow/clocks.csv
FLOW_QUASI_STATIC ?= flow/quasi_static.csv
FLOW_BUDGET    ?= flow/budget.csv
FLOW_PIN_BANKS ?= flow/pin_banks.csv
FLOW_PIN_FUNCTIONS ?= flow/pin_functions.csv
FLOW_SEED      ?= 5
FLOW_SEEDS     ?= $(FLOW_SEED) 4 7 8
FLOW_PARAMS    ?= TAPS $(TAPS)
FLOW_FIELD     := $(FLOW)/field
FLOW_FIELD_PARAMS := TAPS 26 IMAGE 1

# synthesis
FLOW_SYNTH_OPTS ?= -nowidelut
# widest adder or compare built in LUTs rather than on a carry chain, and the
# sources where that is done, also taken by the schedule's out-of-context run
FLOW_LUT_ALU     ?= 8
FLOW_LUT_ALU_RTL ?= rtl/io/ rtl/ctl/ rtl/clock_reset.v rtl/canceller/step_schedule.v
export FLOW_LUT_ALU FLOW_LUT_ALU_RTL
# flops that synthesis must not merge with equal flops of another unit
FLOW_APART      ?= flow/apart.csv

# place and route
NEXTPNR_DEVICE   := --85k --package CABGA756 --speed 8
FLOW_PLACER      ?= static
FLOW_ROUTER      ?= router1
FLOW_FLOORPLAN   ?= 1
FLOW_FLOORPLAN_TABLE ?= flow/floorplan.csv
# Cells kept together beside a pad. Off: with the receive samplers' boxes the
# static placer's final legalisation stalls on the whole design.
FLOW_GROUPS      ?=
# Flops moved next to an anchor cell after placement, before routing: the
# clock-gate synchronizers beside their clock buffer (flow/cluster.py). Empty
# for none.
FLOW_CLUSTERS    ?= flow/clusters.csv
# Flops bound to fixed tiles beside their pad before placement: each receive
# path's arrival toggle, its four samplers and their retiming flops
# (flow/floorplan.py). Empty for none.
FLOW_SITES       ?= flow/sites.csv
FLOW_ROWS        ?= 10,34,58
# Pad-to-IOLOGIC delays of the sixteen LVDS ports, off for test designs without them
FLOW_IO_BUDGET   ?= 1
# Seconds before a seed is stopped and counted as failed (exit status 124).
# The field image has stayed in the placer's legalisation for hours.
FLOW_PNR_TIMEOUT ?= 10800
FLOW_PNR_TAG     := $(if $(filter 1,$(FLOW_FLOORPLAN)),,-free)

YOSYS_DATDIR = $(shell yosys-config --datdir)

.PHONY: lint elaborate pins synth fit pnr pnr-seed pack reports full field-full full-seed-folders field field-synth \
        field-pnr field-pack flow-test mutants \
        mutant-checks-rtl test-targets

# LINT
# SYMRSVDWORD is off because it only warns of clashes with C++ names in a
# Verilator model, and the contract's port names (reference) must stay.
lint:
	verilator --lint-only -Wno-SYMRSVDWORD --top-module $(FLOW_TOP) -I$(FLOW_INCLUDE) \
	    $(FLOW_RTL) $(YOSYS_DATDIR)/lattice/cells_bb_ecp5.v

elaborate:
	yosys -q -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; \
	    read_verilog -I$(FLOW_INCLUDE) $(FLOW_RTL); hierarchy -check -top $(FLOW_TOP)"

# PINS
FLOW_TOP_FILE ?= rtl/$(FLOW_TOP).v

pins:
	mkdir -p $(FLOW)
	yosys -q -p "read_verilog -lib -I$(FLOW_INCLUDE) $(FLOW_TOP_FILE); write_json $(FLOW)/ports.json"
	$(PYTHON) flow/pins.py --lpf $(FLOW_LPF) --ports $(FLOW)/ports.json --top $(FLOW_TOP) \
	    --clocks $(FLOW_CLOCKS) --banks flow/banks.csv $(if $(FLOW_PIN_BANKS),--pin-banks $(FLOW_PIN_BANKS)) \
	    $(if $(FLOW_PIN_FUNCTIONS),--functions $(FLOW_PIN_FUNCTIONS))

# SYNTHESIS
# $(1) output directory, $(2) top-level parameters
define flow_synth
	mkdir -p $(1)
	FLOW_TOP=$(FLOW_TOP) FLOW_OUT=$(1)/$(FLOW_TOP) FLOW_INCLUDE=$(FLOW_INCLUDE) \
	FLOW_SOURCES="$(FLOW_RTL)" FLOW_PARAMS="$(2)" FLOW_SYNTH_OPTS="$(FLOW_SYNTH_OPTS)" \
	    yosys -q -l $(1)/yosys.log -c flow/synth.tcl
	$(PYTHON) flow/carry.py $(1)/$(FLOW_TOP).json
	$(PYTHON) flow/utilization.py $(1)/$(FLOW_TOP).json $(FLOW_BUDGET) \
	    --output $(1)/utilization.txt
	$(if $(FLOW_APART),$(PYTHON) flow/apart.py $(1)/$(FLOW_TOP).json $(FLOW_APART) > $(1)/apart.txt,\
	    echo "not run: no table of flops that must stay apart (FLOW_APART is empty)" > $(1)/apart.txt)
endef

$(FLOW)/synth/$(FLOW_TOP).json: $(FLOW_RTL) flow/synth.tcl flow/carry.py $(FLOW_BUDGET) flow/apart.py $(FLOW_APART)
	$(call flow_synth,$(FLOW)/synth,$(FLOW_PARAMS))

synth: $(FLOW)/synth/$(FLOW_TOP).json

# PACKING
# nextpnr packs the netlist into the device's cells and applies the LPF, which
# shows that the whole design fits the LFE5U-85F with every port on its pin.
# CI packs the field image (26 taps), which ships next and is the larger of
# the two. Placement, routing and the bitstreams are outside CI.
$(FLOW_FIELD)/fit/nextpnr.log: $(FLOW_FIELD)/synth/$(FLOW_TOP).json $(FLOW_LPF)
	mkdir -p $(@D)
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --json $< --lpf $(FLOW_LPF) --pack-only \
	    --log $@.part -q > /dev/null 2>&1 || { tail -30 $@.part; exit 1; }
	mv $@.part $@

fit: $(FLOW_FIELD)/fit/nextpnr.log
	$(PYTHON) flow/fit.py $<

# PLACE AND ROUTE
# One seed per call. nextpnr's exit status is kept instead of stopping make,
# so that every seed gets its reports before the seeds are judged together.
# The floorplan scripts run in nextpnr's own Python, which randomizes string
# hashing in each process, and with it the placement of a seed. The hash seed
# is fixed so that a committed seed places and routes the same way every time.
# $(1) netlist, $(2) output directory, $(3) seed
define flow_pnr
	mkdir -p $(2)
	FLOORPLAN_TABLE=$(FLOW_FLOORPLAN_TABLE) FLOORPLAN_NETLIST=$(1) FLOORPLAN_GROUPS=$(FLOW_GROUPS) \
	FLOORPLAN_SITES=$(FLOW_SITES) PYTHONHASHSEED=0 \
	FLOORPLAN_CLUSTERS=$(FLOW_CLUSTERS) timeout $(FLOW_PNR_TIMEOUT) nextpnr-ecp5 $(NEXTPNR_DEVICE) \
	    --json $(1) --lpf $(FLOW_LPF) --placer $(FLOW_PLACER) --router $(FLOW_ROUTER) --seed $(3) \
	    $(if $(filter 1,$(FLOW_FLOORPLAN)),--pre-place flow/floorplan.py) \
	    $(if $(FLOW_CLUSTERS),--pre-route flow/cluster.py) \
	    --report $(2)/report.json --detailed-timing-report --sdf $(2)/routed.sdf \
	    --write $(2)/routed.json --textcfg $(2)/$(FLOW_TOP).config \
	    --log $(2)/nextpnr.log -q > $(2)/stdout.txt 2>&1; echo $$? > $(2)/nextpnr.status
	$(PYTHON) flow/timing.py --log $(2)/nextpnr.log --report $(2)/report.json \
	    --netlist $(1) --routed $(2)/routed.json --sdf $(2)/routed.sdf --clocks $(FLOW_CLOCKS) \
	    $(if $(FLOW_QUASI_STATIC),--quasi-static $(FLOW_QUASI_STATIC)) --output $(2)/timing.txt > /dev/null 2>&1; echo $$? > $(2)/timing.status
	$(PYTHON) flow/endpoints.py --routed $(2)/routed.json --sdf $(2)/routed.sdf --clocks $(FLOW_CLOCKS) \
	    --output $(2)/endpoints.txt > $(2)/endpoints.log 2>&1; echo $$? > $(2)/endpoints.status
	$(PYTHON) flow/placement.py --routed $(2)/routed.json --netlist $(1) \
	    --budget $(FLOW_BUDGET) --rows $(FLOW_ROWS) --output $(2)/rows.txt \
	    --picture $(2)/placement.png > /dev/null 2>&1; echo $$? > $(2)/placement.status
	$(if $(filter 1,$(FLOW_IO_BUDGET)),$(PYTHON) flow/io_budget.py --sdf $(2)/routed.sdf \
	    --output $(2)/io_budget.txt > $(2)/io_budget.log 2>&1; echo $$? > $(2)/io_budget.status,\
	    echo "not run: this design has no LVDS ports (FLOW_IO_BUDGET=0)" > $(2)/io_budget.txt; \
	    echo 0 > $(2)/io_budget.status)
endef

$(BUILD)/pnr-%$(FLOW_PNR_TAG)/nextpnr.status: $(FLOW)/synth/$(FLOW_TOP).json $(FLOW_LPF) \
        flow/floorplan.py $(FLOW_FLOORPLAN_TABLE) $(FLOW_GROUPS) $(FLOW_SITES) flow/cluster.py $(FLOW_CLUSTERS) flow/timing.py flow/endpoints.py flow/sdf.py flow/placement.py flow/io_budget.py $(FLOW_CLOCKS) \
        $(FLOW_QUASI_STATIC)
	$(call flow_pnr,$<,$(@D),$*)

# The seeds run side by side because nextpnr uses one core.
pnr: $(FLOW)/synth/$(FLOW_TOP).json
	$(MAKE) -j$(words $(FLOW_SEEDS)) $(foreach seed,$(FLOW_SEEDS),$(BUILD)/pnr-$(seed)$(FLOW_PNR_TAG)/nextpnr.status)
	$(PYTHON) flow/seeds.py --committed $(FLOW_SEED) --output $(FLOW)/seeds$(FLOW_PNR_TAG).txt \
	    $(foreach seed,$(FLOW_SEEDS),$(BUILD)/pnr-$(seed)$(FLOW_PNR_TAG))

pnr-seed: $(BUILD)/pnr-$(FLOW_SEED)$(FLOW_PNR_TAG)/nextpnr.status
	$(PYTHON) flow/seeds.py --committed $(FLOW_SEED) $(BUILD)/pnr-$(FLOW_SEED)$(FLOW_PNR_TAG)

# BITSTREAM
$(FLOW)/$(FLOW_TOP).bit: $(BUILD)/pnr-$(FLOW_SEED)$(FLOW_PNR_TAG)/nextpnr.status
	$(PYTHON) flow/seeds.py --committed $(FLOW_SEED) $(<D)
	ecppack --compress --input $(<D)/$(FLOW_TOP).config --bit $@

pack: $(FLOW)/$(FLOW_TOP).bit

# REPORTS
reports: pnr
	cat $(FLOW)/synth/utilization.txt $(FLOW)/seeds$(FLOW_PNR_TAG).txt

# FIELD IMAGE
# The 26-tap image is placed and judged like the release, on its own
# committed seed and the others of its list, each in its own folder.
# Of seeds 1 to 12 of the field netlist of a85d23c only 1 and 3 leave the
# static placer's strict legalisation within 28 minutes, 1 with the lower
# timing cost, and the other ten stay in it. Seeds 13 and 14, not screened,
# make up the four seeds that a sign-off reports.
FLOW_FIELD_SEED  ?= 1
FLOW_FIELD_SEEDS ?= $(FLOW_FIELD_SEED) 3 13 14
FLOW_FIELD_BIT   := $(FLOW_FIELD)/$(FLOW_TOP)_field.bit

$(FLOW_FIELD)/synth/$(FLOW_TOP).json: $(FLOW_RTL) flow/synth.tcl flow/carry.py $(FLOW_BUDGET) flow/apart.py $(FLOW_APART)
	$(call flow_synth,$(FLOW_FIELD)/synth,$(FLOW_FIELD_PARAMS))

field-synth: $(FLOW_FIELD)/synth/$(FLOW_TOP).json

# At 26 taps the cancellers take two more multipliers each and the solvers
# keep their LUT multipliers, so the multiplier rows are shared differently.
FLOW_FIELD_FLOORPLAN_TABLE ?= flow/floorplan_field.csv

$(FLOW_FIELD)/pnr-%$(FLOW_PNR_TAG)/nextpnr.status: FLOW_FLOORPLAN_TABLE := $(FLOW_FIELD_FLOORPLAN_TABLE)
$(FLOW_FIELD)/pnr-%$(FLOW_PNR_TAG)/nextpnr.status: $(FLOW_FIELD)/synth/$(FLOW_TOP).json $(FLOW_LPF) \
        flow/floorplan.py $(FLOW_FIELD_FLOORPLAN_TABLE) $(FLOW_GROUPS) $(FLOW_SITES) flow/cluster.py $(FLOW_CLUSTERS) flow/timing.py flow/endpoints.py flow/sdf.py flow/placement.py flow/io_budget.py $(FLOW_CLOCKS) \
        $(FLOW_QUASI_STATIC)
	$(call flow_pnr,$<,$(@D),$*)

FLOW_FIELD_FOLDERS := $(foreach seed,$(FLOW_FIELD_SEEDS),$(FLOW_FIELD)/pnr-$(seed)$(FLOW_PNR_TAG))

field-pnr: $(FLOW_FIELD)/synth/$(FLOW_TOP).json
	$(MAKE) -j$(words $(FLOW_FIELD_SEEDS)) $(addsuffix /nextpnr.status,$(FLOW_FIELD_FOLDERS))
	$(PYTHON) flow/seeds.py --committed $(FLOW_FIELD_SEED) --output $(FLOW_FIELD)/seeds$(FLOW_PNR_TAG).txt \
	    $(FLOW_FIELD_FOLDERS)

# The bitstream is packed only from a committed seed that passes every check.
$(FLOW_FIELD_BIT): $(FLOW_FIELD)/pnr-$(FLOW_FIELD_SEED)$(FLOW_PNR_TAG)/nextpnr.status
	$(PYTHON) flow/seeds.py --committed $(FLOW_FIELD_SEED) $(<D)
	ecppack --compress --input $(<D)/$(FLOW_TOP).config --bit $@

field-pack: $(FLOW_FIELD_BIT)

field: field-pnr
	$(MAKE) field-pack

# EVERY FULL-SIZE RESULT
# flow/full.sh runs every full-size target of one image from an empty build
# and judges them together, the release in build/full/summary.txt and the
# field image in build/full-field/summary.txt.
full:
	bash flow/full.sh release

field-full:
	bash flow/full.sh field

full-seed-folders:
	@echo $(foreach seed,$(FLOW_SEEDS),$(BUILD)/pnr-$(seed)$(FLOW_PNR_TAG)) $(FLOW_FIELD_FOLDERS)

# FLOW TESTS AND PLANTED BUGS
flow-test:
	$(PYTHON) -m pytest -q tests/flow --ignore=tests/flow/test_pins.py

mutants:
	$(PYTHON) scripts/mutants/run.py --table scripts/mutants/table.csv --build $(BUILD)/mutants

# Checks for a planted fault in the RTL: every test target except the long
# and the flow's own ones.
FLOW_MUTANT_SKIP := fit pack mutants flow-test

mutant-checks-rtl:
	$(MAKE) $(filter-out $(FLOW_MUTANT_SKIP),$(TEST_TARGETS))

test-targets:
	@echo $(TEST_TARGETS)

TEST_TARGETS += lint pins fit flow-test mutants


