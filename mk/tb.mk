# TOP-LEVEL TESTBENCH
TB_BUILD      := $(BUILD)/tb
TB_DIR        := tb/top
TB_CASES      ?= $(sort $(wildcard tests/cases/top/*.case))
TB_SOURCES    := $(addprefix $(TB_DIR)/,tb_top.v lvds_source.v lvds_sink.v spi_host.v spi_flash.v path_monitor.v)
TB_MODELS     := tb/unit/io/ecp5_models.v
TB_RTL        := $(sort $(wildcard rtl/*.v rtl/*/*.v))
TB_SAMPLES    ?=
TB_REFERENCE  ?= model
TB_IVERILOG   := iverilog -g2012 -I $(TB_DIR) -I rtl/common

.PHONY: sim sim-selftest sim-full sim-gate sim-x coverage

TEST_TARGETS += sim-selftest sim

# ICARUS
$(TB_BUILD)/icarus/tb_top.vvp: $(TB_SOURCES) $(TB_DIR)/dut_top.vh $(TB_RTL) $(TB_MODELS)
	mkdir -p $(@D)
	$(TB_IVERILOG) -s tb_top -o $@ $(TB_SOURCES) $(TB_RTL) $(TB_MODELS)

$(TB_BUILD)/loopback/tb_top.vvp: $(TB_SOURCES) $(TB_DIR)/dut_loopback.vh $(TB_DIR)/loopback_top.v
	mkdir -p $(@D)
	$(TB_IVERILOG) -DTB_LOOPBACK -s tb_top -o $@ $(TB_SOURCES) $(TB_DIR)/loopback_top.v rtl/common/*.v

# Every case runs, and the target fails at the end if any case failed.
sim: $(TB_BUILD)/icarus/tb_top.vvp
	$(PYTHON) $(TB_DIR)/run_all.py --sim "vvp -n $<" --out $(TB_BUILD)/sim \
	    --reference $(TB_REFERENCE) $(if $(TB_SAMPLES),--samples $(TB_SAMPLES)) $(TB_CASES)

sim-selftest: $(TB_BUILD)/loopback/tb_top.vvp
	$(PYTHON) $(TB_DIR)/selftest.py --sim "vvp -n $<" --out $(TB_BUILD)/selftest
