# TOP-LEVEL TESTBENCH
# The release image (24 taps, image 0) keeps the plain folders, every other
# build of TAPS and IMAGE gets its own beside them.
TB_TAG        := $(if $(filter 24-0,$(TAPS)-$(IMAGE)),,-$(TAPS)-$(IMAGE))
TB_BUILD      := $(BUILD)/tb$(TB_TAG)
TB_DIR        := tb/top
TB_CASES      ?= $(sort $(wildcard tests/cases/top/*.case))
TB_SOURCES    := $(addprefix $(TB_DIR)/,tb_top.v lvds_source.v lvds_sink.v spi_host.v path_monitor.v) tb/unit/ctl/spi_nor_model.v
TB_MODELS     := tb/unit/io/ecp5_models.v
TB_RTL        := $(sort $(wildcard rtl/*.v rtl/*/*.v))
TB_SAMPLES    ?=
TB_REFERENCE  ?= model
TB_JOBS       ?=
TB_DEFINES    := -DTB_TAPS=$(TAPS) -DTB_IMAGE=$(IMAGE)
TB_RUN        := --taps $(TAPS) --image $(IMAGE)
VERILATOR_JOBS ?= $(shell nproc)
TB_IVERILOG   := iverilog -g2012 -I $(TB_DIR) -I rtl/common $(TB_DEFINES)
TB_VERILATOR  := verilator -f tb/verilator/tb_top.vc -j $(VERILATOR_JOBS) $(TB_DEFINES)

.PHONY: sim sim-selftest sim-full sim-closed-guard sim-closed-full sim-closed-wander sim-closed-wander-short sim-gate sim-gate-flat sim-gate-flat-planted sim-gate-models sim-gate-planted \
        sim-x coverage sim-field-guard sim-field-freeze

TEST_TARGETS += sim-selftest sim sim-closed-guard sim-closed-wander-short sim-field-guard sim-field-freeze

# ICARUS
$(TB_BUILD)/icarus/tb_top.vvp: $(TB_SOURCES) $(TB_DIR)/dut_top.vh $(TB_RTL) $(TB_MODELS)
	mkdir -p $(@D)
	$(TB_IVERILOG) -s tb_top -o $@ $(TB_SOURCES) $(TB_RTL) $(TB_MODELS)

$(TB_BUILD)/loopback/tb_top.vvp: $(TB_SOURCES) $(TB_DIR)/dut_loopback.vh $(TB_DIR)/loopback_top.v
	mkdir -p $(@D)
	$(TB_IVERILOG) -DTB_LOOPBACK -s tb_top -o $@ $(TB_SOURCES) $(TB_DIR)/loopback_top.v rtl/common/*.v

# VERILATOR
# sim-closed-guard and sim-closed-wander-short run beside sim in CI, so each
# builds its own copy.
$(TB_BUILD)/verilator/tb_top $(TB_BUILD)/verilator-guard/tb_top $(TB_BUILD)/verilator-wander/tb_top \
        $(TB_BUILD)/verilator-field/tb_top $(TB_BUILD)/verilator-freeze/tb_top: \
        $(TB_SOURCES) $(TB_DIR)/dut_top.vh \
        $(TB_RTL) $(TB_MODELS) tb/verilator/tb_top.vc
	mkdir -p $(@D)
	$(TB_VERILATOR) -Mdir $(@D) -o tb_top $(TB_SOURCES) $(TB_RTL) $(TB_MODELS) > $(@D)/build.log 2>&1 \
	    || (tail -40 $(@D)/build.log; false)

# Every case runs, and the target fails at the end if any case failed.
sim: $(TB_BUILD)/verilator/tb_top
	$(PYTHON) $(TB_DIR)/run_all.py $(TB_RUN) $(if $(TB_JOBS),--jobs $(TB_JOBS)) --sim "$<" --out $(TB_BUILD)/sim \
	    --reference $(TB_REFERENCE) $(if $(TB_SAMPLES),--samples $(TB_SAMPLES)) $(TB_CASES)

sim-selftest: $(TB_BUILD)/loopback/tb_top.vvp
	$(PYTHON) $(TB_DIR)/selftest.py --sim "vvp -n $<" --out $(TB_BUILD)/selftest

# CLOSED-LOOP CASES
# Both tap counts clamp the bulk delay at 9, so the closed loops at the
# minimum run at 9.
TB_CLOSED_GUARD  ?= tests/cases/top/closed/closed_guard.case
TB_CLOSED_WANDER ?= tests/cases/top/closed/closed_wander.case
TB_CLOSED_FULL   ?= tests/cases/top/full/closed_9.case tests/cases/top/full/closed_40.case

# GUARD PROTECTION IN THE FIELD IMAGE
# Closed loops on the 26-tap build whatever TAPS says: a leak at every lag
# of the estimate, which the guard must cut, a start above the isolation that
# must be cut in FREEZE and a start below it that must keep its gain there.
# The two targets run beside each other in CI, so each builds its own copy.
TB_FIELD_BUILD  ?= $(BUILD)/tb-26-1
TB_FIELD_GUARD  ?= tests/cases/top/guard/guard_lag25.case
TB_FIELD_FREEZE ?= tests/cases/top/guard/guard_freeze.case tests/cases/top/guard/guard_freeze_below.case \
                   tests/cases/top/guard/guard_freeze_short.case tests/cases/top/guard/guard_freeze_mid.case

sim-field-guard:
	$(MAKE) TAPS=26 IMAGE=1 $(TB_FIELD_BUILD)/verilator-field/tb_top
	$(PYTHON) $(TB_DIR)/run_all.py --taps 26 --image 1 --sim $(TB_FIELD_BUILD)/verilator-field/tb_top \
	    --out $(TB_FIELD_BUILD)/field-guard $(TB_FIELD_GUARD)

sim-field-freeze:
	$(MAKE) TAPS=26 IMAGE=1 $(TB_FIELD_BUILD)/verilator-freeze/tb_top
	$(PYTHON) $(TB_DIR)/run_all.py --taps 26 --image 1 --sim $(TB_FIELD_BUILD)/verilator-freeze/tb_top \
	    $(if $(TB_JOBS),--jobs $(TB_JOBS)) --out $(TB_FIELD_BUILD)/field-freeze $(TB_FIELD_FREEZE)

# FULL LENGTH
# 20 ms of samples per path, outside CI. The run prints its wall time.
sim-full: $(TB_BUILD)/verilator/tb_top
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) tests/cases/top/full/full_length.case \
	    --out $(TB_BUILD)/full --sim "$<" --reference $(TB_REFERENCE)

# The short closed loop of sim with every control of the guard judged against
# the guard model as well.
sim-closed-guard: $(TB_BUILD)/verilator-guard/tb_top
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) $(TB_CLOSED_GUARD) \
	    --out $(TB_BUILD)/closed-guard --sim "$<"

# 20 ms per path in closed loop at the minimum bulk delay and at 40 samples,
# outside CI. Each run is held bit-exact to the model's closed loop.
TB_FULL_JOBS   ?= 1

sim-closed-full: $(TB_BUILD)/verilator/tb_top
	status=0; $(PYTHON) $(TB_DIR)/run_all.py $(TB_RUN) --sim "$<" --out $(TB_BUILD)/closed-full \
	    --jobs $(TB_FULL_JOBS) $(TB_CLOSED_FULL) || status=1; \
	cat $(TB_BUILD)/closed-full/*/run.log; exit $$status

# The closed loop at the minimum bulk delay with early wander up to 12.5 of
# the 13 cycles that rx_align accepts, outside CI.
sim-closed-wander: $(TB_BUILD)/verilator/tb_top
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) $(TB_CLOSED_WANDER) \
	    --out $(TB_BUILD)/closed-wander --sim "$<"

# The same wander at twice the rate and about half the length, in CI.
TB_WANDER_CASE ?= tests/cases/top/closed/closed_wander_short.case

sim-closed-wander-short: $(TB_BUILD)/verilator-wander/tb_top
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_WANDER_CASE) --out $(TB_BUILD)/closed-wander-short --sim "$<"

# FOUR-STATE RUN
# Only the unknown-output check decides this target, and it must have armed.
sim-x: $(TB_BUILD)/icarus/tb_top.vvp
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) tests/cases/top/traffic.case --out $(TB_BUILD)/sim-x \
	    --sim "vvp -n $<" --samples 800 --no-postcheck
	grep -q "unknown-output check armed" $(TB_BUILD)/sim-x/host.log
	! grep "unknown" $(TB_BUILD)/sim-x/host.log | grep "^X"
	@echo "sim-x: no unknown control output after reset"

# LINE COVERAGE
TB_COVERAGE_CASES ?= traffic path_reset clock_stop ref_stop host_reset drift_beyond bulk_delay frame_error host_functions

$(TB_BUILD)/coverage/tb_top: $(TB_SOURCES) $(TB_DIR)/dut_top.vh $(TB_RTL) $(TB_MODELS) tb/verilator/tb_top.vc
	mkdir -p $(@D)
	$(TB_VERILATOR) --coverage-line -Mdir $(@D) -o tb_top $(TB_SOURCES) $(TB_RTL) $(TB_MODELS) > $(@D)/build.log 2>&1 \
	    || (tail -40 $(@D)/build.log; false)

coverage: $(TB_BUILD)/coverage/tb_top
	rm -f $(TB_BUILD)/coverage/*.dat
	$(PYTHON) $(TB_DIR)/run_all.py $(TB_RUN) $(if $(TB_JOBS),--jobs $(TB_JOBS)) \
	    --sim "$< +verilator+coverage+file+{out}/coverage.dat" \
	    --out $(TB_BUILD)/coverage/runs --reference $(TB_REFERENCE) \
	    $(addprefix tests/cases/top/,$(addsuffix .case,$(TB_COVERAGE_CASES))) || true
	verilator_coverage --write-info $(TB_BUILD)/coverage/coverage.info $(TB_BUILD)/coverage/runs/*/coverage.dat
	$(PYTHON) $(TB_DIR)/coverage.py $(TB_BUILD)/coverage/coverage.info --under rtl/ --target 90

# NETLIST SMOKE TEST
# The netlist of synth_ecp5 runs the traffic case next to the RTL with the
# same pins-only testbench, and every transmit frame and mute edge must match.
GATE_BUILD      ?= $(BUILD)/gate$(TB_TAG)
TB_GATE_SAMPLES ?= 600
TB_CELLS        := $(shell yosys-config --datdir)/ecp5/cells_sim.v
GATE_VERILATOR  := verilator -f tb/verilator/tb_gate.vc -j $(VERILATOR_JOBS)
GATE_SYNTH      := synth_ecp5 -top repeater_top -nowidelut -noflatten
GATE_COMMIT     ?= $(shell git describe --always --dirty 2>/dev/null)

# Synthesis outlasts any quiet spell in rtl/, so the netlist and the RTL run
# are both built from one copy taken when the synthesis starts.
$(GATE_BUILD)/rtl.stamp: $(TB_RTL) $(wildcard rtl/common/*.vh)
	rm -rf $(GATE_BUILD)/rtl
	mkdir -p $(GATE_BUILD)
	cp --parents $^ $(GATE_BUILD)/
	echo "$(or $(GATE_COMMIT),unknown)" > $(GATE_BUILD)/commit.txt
	touch $@

# The hierarchy is kept so that Verilator compiles each path's units once.
$(GATE_BUILD)/netlist/repeater_top.v: $(GATE_BUILD)/rtl.stamp
	mkdir -p $(@D)
	cd $(GATE_BUILD) && yosys -q -l netlist/yosys.log -p "read_verilog -lib -specify +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v; \
	    read_verilog -defer -I rtl/common $(TB_RTL); \
	    hierarchy -check -top repeater_top -chparam TAPS $(TAPS) -chparam IMAGE $(IMAGE); \
	    $(GATE_SYNTH); stat; write_verilog -noattr netlist/repeater_top.v"

# Bit 0 of every transmit data lane is inverted in a copy of the netlist,
# which the comparison must catch.
$(GATE_BUILD)/planted/repeater_top.v: $(GATE_BUILD)/netlist/repeater_top.v
	mkdir -p $(@D)
	sed -e '/^module tx_port(/,/^endmodule/{s/\.Q(tx_data_pin\[0\])/.Q(planted_bit)/;s/^endmodule/  assign tx_data_pin[0] = ~planted_bit;\nendmodule/}' $< > $@
	grep -q "assign tx_data_pin\[0\] = ~planted_bit" $@

# The installed DP16KD is an empty blackbox, which would leave every block
# RAM reading zero. It is cut from a copy of the cell library so that the
# stand-in of gate_models.v is the only DP16KD.
$(GATE_BUILD)/cells_sim.v: $(TB_CELLS)
	mkdir -p $(@D)
	sed -e '/^(\* blackbox \*)$$/,/^endmodule/d' $< > $@
	! grep -q "module DP16KD" $@

$(GATE_BUILD)/dp16kd_check: $(TB_DIR)/gate_models.v
	rm -rf $(GATE_BUILD)/dp16kd_obj
	mkdir -p $(GATE_BUILD)
	verilator --binary --timing --top-module dp16kd_check -Wno-fatal -Wno-lint -Wno-style \
	    -Mdir $(GATE_BUILD)/dp16kd_obj -o ../dp16kd_check $< > $(GATE_BUILD)/dp16kd_build.log 2>&1 \
	    || (tail -40 $(GATE_BUILD)/dp16kd_build.log; false)

# The stand-in must match a plain array in every width, and each planted
# error must fail. Plant 37 ignores the read port's reset in the 36-bit mode.
sim-gate-models: $(GATE_BUILD)/dp16kd_check
	$<
	for width in 1 2 4 9 18 36 37; do \
	    if $< +plant=$$width > $(GATE_BUILD)/dp16kd_plant.log 2>&1; then \
	        echo "dp16kd_check: planted error $$width not caught"; exit 1; fi; \
	    echo "dp16kd_check: planted error $$width caught"; \
	done

$(GATE_BUILD)/%/tb_gate: $(GATE_BUILD)/%/repeater_top.v $(GATE_BUILD)/cells_sim.v $(TB_SOURCES) $(TB_DIR)/dut_pins.vh $(TB_DIR)/gate_models.v $(TB_MODELS) tb/verilator/tb_gate.vc
	rm -rf $(@D)/obj
	$(GATE_VERILATOR) -DTB_NETLIST -Mdir $(@D)/obj -o ../tb_gate -I$(dir $(TB_CELLS)) \
	    $(TB_SOURCES) $< $(GATE_BUILD)/cells_sim.v $(TB_DIR)/gate_models.v $(TB_MODELS) > $(@D)/build.log 2>&1 \
	    || (tail -40 $(@D)/build.log; false)

$(GATE_BUILD)/tb_rtl: $(GATE_BUILD)/rtl.stamp $(TB_SOURCES) $(TB_DIR)/dut_pins.vh $(TB_MODELS) tb/verilator/tb_gate.vc
	rm -rf $(@D)/rtl_obj
	$(GATE_VERILATOR) $(TB_DEFINES) -Mdir $(@D)/rtl_obj -o ../tb_rtl -I$(GATE_BUILD)/rtl/common \
	    $(TB_SOURCES) $(addprefix $(GATE_BUILD)/,$(TB_RTL)) $(TB_MODELS) \
	    > $(@D)/build_rtl.log 2>&1 || (tail -40 $(@D)/build_rtl.log; false)

$(GATE_BUILD)/rtl_run/done: $(GATE_BUILD)/tb_rtl
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) tests/cases/top/traffic.case --out $(@D) \
	    --sim $< --samples $(TB_GATE_SAMPLES) --no-postcheck
	touch $@

sim-gate: $(GATE_BUILD)/netlist/tb_gate $(GATE_BUILD)/rtl_run/done sim-gate-models
	$(PYTHON) $(TB_DIR)/compare_pins.py $(GATE_BUILD)/rtl_run --selftest $(GATE_BUILD)/planted_logs
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) tests/cases/top/traffic.case --out $(GATE_BUILD)/netlist_run \
	    --sim $< --samples $(TB_GATE_SAMPLES) --no-postcheck
	$(PYTHON) $(TB_DIR)/compare_pins.py $(GATE_BUILD)/rtl_run $(GATE_BUILD)/netlist_run

# FLATTENED NETLIST
# The netlist that nextpnr places is the flow's json, which is written back as
# Verilog here. Each case of GATE_CASES runs on it and on the RTL, and every
# pin record from power-up on must match.
GATE_FLAT  ?= $(GATE_BUILD)/flat
GATE_CASES ?= traffic host_reset

# Only the release and the field configuration have a synthesized netlist.
GATE_NETLIST := $(if $(filter 24-0,$(TAPS)-$(IMAGE)),$(FLOW)/synth/$(FLOW_TOP).json,$(if \
    $(filter 26-1,$(TAPS)-$(IMAGE)),$(FLOW)/field/synth/$(FLOW_TOP).json,no-netlist-for-taps-$(TAPS)-image-$(IMAGE)))

# flow/carry.py leaves unread carry-outs connected to x, which write_verilog
# gives as 1'hx on an output port. They are left open instead.
$(GATE_FLAT)/repeater_top.v: $(GATE_NETLIST)
	mkdir -p $(@D)
	yosys -q -p "read_json $<; write_verilog -noattr $(@D)/written.v"
	sed -e "s/\.COUT(1'hx)/.COUT()/" $(@D)/written.v > $@
	! grep -q "\.COUT(1'hx)" $@
	echo "$(or $(GATE_COMMIT),unknown)" > $(@D)/commit.txt

$(GATE_BUILD)/rtl_runs/%/done: $(GATE_BUILD)/tb_rtl
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) tests/cases/top/$*.case --out $(@D) \
	    --sim $< --samples $(TB_GATE_SAMPLES) --no-postcheck
	touch $@

sim-gate-flat: $(GATE_FLAT)/tb_gate $(addprefix $(GATE_BUILD)/rtl_runs/,$(addsuffix /done,$(GATE_CASES))) \
               sim-gate-models
	$(PYTHON) $(TB_DIR)/compare_pins.py $(GATE_BUILD)/rtl_runs/$(firstword $(GATE_CASES)) \
	    --selftest $(GATE_BUILD)/planted_logs
	status=0; for case in $(GATE_CASES); do \
	    $(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) tests/cases/top/$$case.case --out $(GATE_FLAT)/runs/$$case \
	        --sim $< --samples $(TB_GATE_SAMPLES) --no-postcheck || status=1; \
	    echo "== $$case"; \
	    $(PYTHON) $(TB_DIR)/compare_pins.py $(GATE_BUILD)/rtl_runs/$$case $(GATE_FLAT)/runs/$$case || status=1; \
	done; exit $$status

# The same plant in the flattened netlist: the output of path 0's first
# data DDR cell is inverted on its way to the pin.
$(GATE_BUILD)/flat_planted/repeater_top.v: $(GATE_FLAT)/repeater_top.v
	mkdir -p $(@D)
	sed -e '/^  ODDRX1F \\path\[0\]\.tx\.data0_ddr  ($$/,/^  );$$/s/\.Q(tx_data\[0\]),/.Q(planted_bit),/' \
	    -e 's/^  output \[7:0\] tx_data;$$/&\n  wire planted_bit;/' \
	    -e 's/^endmodule$$/  assign tx_data[0] = ~planted_bit;\nendmodule/' $< > $@
	test "$$(grep -c '\.Q(planted_bit),' $@)" = 1
	test "$$(grep -c '^  wire planted_bit;' $@)" = 1
	test "$$(grep -c 'assign tx_data\[0\] = ~planted_bit;' $@)" = 1

sim-gate-flat-planted: $(GATE_BUILD)/flat_planted/tb_gate $(GATE_BUILD)/rtl_runs/traffic/done
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) tests/cases/top/traffic.case --out $(GATE_BUILD)/flat_planted_run \
	    --sim $< --samples $(TB_GATE_SAMPLES) --no-postcheck
	! $(PYTHON) $(TB_DIR)/compare_pins.py $(GATE_BUILD)/rtl_runs/traffic $(GATE_BUILD)/flat_planted_run \
	    > $(GATE_BUILD)/flat_planted_run/compare.log
	cat $(GATE_BUILD)/flat_planted_run/compare.log
	grep -q "pin record .* differs" $(GATE_BUILD)/flat_planted_run/compare.log

# The planted netlist must fail the comparison, and only on transmitted data.
sim-gate-planted: $(GATE_BUILD)/planted/tb_gate $(GATE_BUILD)/rtl_run/done
	$(PYTHON) $(TB_DIR)/run_case.py $(TB_RUN) tests/cases/top/traffic.case --out $(GATE_BUILD)/planted_run \
	    --sim $< --samples $(TB_GATE_SAMPLES) --no-postcheck
	! $(PYTHON) $(TB_DIR)/compare_pins.py $(GATE_BUILD)/rtl_run $(GATE_BUILD)/planted_run > $(GATE_BUILD)/planted_run/compare.log
	cat $(GATE_BUILD)/planted_run/compare.log
	grep -q "pin record .* differs" $(GATE_BUILD)/planted_run/compare.log
