CTL_BUILD := $(BUILD)/ctl
CTL_RTL := rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/cdc_handshake.v \
           $(sort $(wildcard rtl/ctl/*.v))
CTL_TB := tb/unit/ctl/usrmclk.v tb/unit/ctl/spi_nor_model.v tb/unit/ctl/tb_control.v
CTL_TB_DEPS := $(CTL_TB) $(wildcard tb/unit/ctl/*.vh)

# Test and the fault that its checks must catch
CTL_TESTS := regs phase limits resets ref_loss capture capture_edges capture_force flash flash_stuck \
             pointers read_only field_masks
CTL_FAULTS := regs:mosi_bit regs:late_fetch phase:miso_late phase:long_hold resets:no_resend resets:cs_early \
              resets:cfg_glitch capture:cap_skip flash:flash_corrupt flash:golden_pattern \
              flash_stuck:timeout_off resets:narrow_sweep ref_loss:narrow_sweep ref_loss:no_resend \
              capture_edges:store_late capture_edges:narrow_sweep capture_force:narrow_sweep \
              pointers:fetch_commits

.PHONY: ctl-lint ctl-sim ctl-params ctl-resets ctl-cov ctl-synth ctl-pnr image ctl-image-test \
        boot-test release-image golden field-image field-image-test upgrade-test field-upgrade \
        ctl-build-reg build-reg-netlists

TEST_TARGETS += ctl-sim ctl-params ctl-resets boot-test field-image-test upgrade-test ctl-build-reg

# LINT
ctl-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module control \
	    $(CTL_RTL) tb/unit/ctl/usrmclk.v

# SIMULATION
$(CTL_BUILD)/vl/Vtb_control: $(CTL_RTL) $(CTL_TB_DEPS)
	mkdir -p $(CTL_BUILD)/vl
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Itb/unit/ctl \
	    --top-module tb_control -Mdir $(CTL_BUILD)/vl/obj $(CTL_RTL) $(CTL_TB) \
	    > $(CTL_BUILD)/vl/build.log 2>&1 || { tail -20 $(CTL_BUILD)/vl/build.log; exit 1; }
	cp $(CTL_BUILD)/vl/obj/Vtb_control $@

$(CTL_BUILD)/tb.vvp: $(CTL_RTL) $(CTL_TB_DEPS)
	mkdir -p $(CTL_BUILD)
	iverilog -g2005 -Itb/unit/ctl -s tb_control -o $@ $(CTL_RTL) $(CTL_TB)

# Every test must print its PASS line, every fault run its FAIL line, and the
# four-state run in Icarus must pass the unknown-output check after reset.
ctl-sim: ctl-lint $(CTL_BUILD)/vl/Vtb_control $(CTL_BUILD)/tb.vvp
	@status=0; \
	for t in $(CTL_TESTS); do \
	    $(CTL_BUILD)/vl/Vtb_control +test=$$t +limit_ns=500000000 > $(CTL_BUILD)/$$t.log 2>&1; \
	    if grep -q "^PASS $$t:" $(CTL_BUILD)/$$t.log; then echo "pass $$t"; \
	    else echo "FAIL $$t (see $(CTL_BUILD)/$$t.log)"; status=1; fi; \
	done; \
	for tf in $(CTL_FAULTS); do \
	    t=$${tf%%:*}; f=$${tf##*:}; \
	    $(CTL_BUILD)/vl/Vtb_control +test=$$t +fault=$$f +limit_ns=500000000 \
	        > $(CTL_BUILD)/$$t-$$f.log 2>&1; \
	    if grep -q "^FAIL $$t: [0-9]* errors" $(CTL_BUILD)/$$t-$$f.log; then echo "caught $$f in $$t"; \
	    else echo "MISSED $$f in $$t (see $(CTL_BUILD)/$$t-$$f.log)"; status=1; fi; \
	done; \
	vvp -n $(CTL_BUILD)/tb.vvp +test=regs > $(CTL_BUILD)/regs-4state.log 2>&1; \
	if grep -q "^PASS regs:" $(CTL_BUILD)/regs-4state.log; then echo "pass regs, four-state"; \
	else echo "FAIL regs, four-state"; status=1; fi; \
	vvp -n $(CTL_BUILD)/tb.vvp +test=regs +fault=x_out > $(CTL_BUILD)/regs-x_out.log 2>&1; \
	if grep -q "^FAIL regs: [0-9]* errors" $(CTL_BUILD)/regs-x_out.log; then echo "caught x_out in regs, four-state"; \
	else echo "MISSED x_out in regs, four-state"; status=1; fi; \
	exit $$status

# RESET TREE
# clock_reset with the guard and tx_port of four paths and the glue of the top
# level, in Icarus. The bench must pass, and every planted fault must fail it.
CTL_TREE_RTL := rtl/clock_reset.v rtl/common/sync_bit.v rtl/common/reset_sync.v \
                rtl/common/dsp_mult18.v rtl/io/tx_port.v $(sort $(wildcard rtl/guard/*.v))
CTL_TREE_TB := tb/unit/io/ecp5_models.v tb/unit/ctl/tb_reset_tree.v
CTL_TREE_PLANTS := late_mute late_cut early_cut early_release early_unmute late_unmute gate_open \
                   late_path_release shared_reset alarm_low few_resets

$(CTL_BUILD)/reset_tree.vvp: $(CTL_TREE_TB) $(CTL_TREE_RTL)
	mkdir -p $(CTL_BUILD)
	iverilog -g2005 -s tb_reset_tree -o $@ $(CTL_TREE_TB) $(CTL_TREE_RTL)

ctl-resets: $(CTL_BUILD)/reset_tree.vvp
	@status=0; \
	vvp -n $< > $(CTL_BUILD)/reset_tree.log 2>&1; \
	if grep -q "^PASS tb_reset_tree" $(CTL_BUILD)/reset_tree.log; then echo "pass tb_reset_tree"; \
	else echo "FAIL tb_reset_tree (see $(CTL_BUILD)/reset_tree.log)"; status=1; fi; \
	printf '%s\n' $(CTL_TREE_PLANTS) | \
	    xargs -P 2 -I{} sh -c 'vvp -n $< +plant={} > $(CTL_BUILD)/reset_tree-{}.log 2>&1'; \
	for plant in $(CTL_TREE_PLANTS); do \
	    if grep -q "^FAIL tb_reset_tree" $(CTL_BUILD)/reset_tree-$$plant.log; then echo "caught $$plant"; \
	    else echo "MISSED $$plant (see $(CTL_BUILD)/reset_tree-$$plant.log)"; status=1; fi; \
	done; exit $$status

# PARAMETER RANGE
# Each value is elaborated in yosys, Icarus and Verilator. A value outside the
# supported range must stop all three with the name of its check, and a value
# inside it must pass all three. GOLDEN_ADDR 4227072 is 0x408000.
CTL_PARAM_CASES := TAPS=24:pass TAPS=26:pass TAPS=1:pass TAPS=255:pass \
                   TAPS=0:control_taps_outside_1_to_255 TAPS=256:control_taps_outside_1_to_255 \
                   GOLDEN_ADDR=4227072:flash_golden_address_off_a_block_above_the_head \
                   GOLDEN_ADDR=0:flash_golden_address_off_a_block_above_the_head
CTL_PARAM_RTL := $(CTL_RTL) tb/unit/ctl/usrmclk.v

ctl-params: $(CTL_PARAM_RTL)
	@mkdir -p $(CTL_BUILD)/params; status=0; \
	for case in $(CTL_PARAM_CASES); do \
	    setting=$${case%%:*}; expect=$${case#*:}; name=$${setting%%=*}; value=$${setting#*=}; \
	    log=$(CTL_BUILD)/params/$$name-$$value; \
	    yosys -q -p "read_verilog -defer $(CTL_PARAM_RTL); chparam -set $$name $$value control; \
	        hierarchy -check -top control" > $$log.yosys.log 2>&1; \
	    echo "exit $$?" >> $$log.yosys.log; \
	    iverilog -g2005 -s control -P control.$$name=$$value -o $$log.vvp $(CTL_PARAM_RTL) \
	        > $$log.icarus.log 2>&1; \
	    echo "exit $$?" >> $$log.icarus.log; \
	    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module control \
	        -G$$name=$$value $(CTL_PARAM_RTL) > $$log.verilator.log 2>&1; \
	    echo "exit $$?" >> $$log.verilator.log; \
	    for tool in yosys icarus verilator; do \
	        result=$$log.$$tool.log; \
	        if [ "$$expect" = pass ]; then \
	            if tail -1 $$result | grep -qx "exit 0"; then echo "pass $$setting in $$tool"; \
	            else echo "FAIL $$setting does not elaborate in $$tool (see $$result)"; status=1; fi; \
	        else \
	            if ! tail -1 $$result | grep -qx "exit 0" && grep -q "$$expect" $$result; then \
	                echo "stopped $$setting in $$tool"; \
	            else echo "FAIL $$setting not stopped by $$expect in $$tool (see $$result)"; status=1; fi; \
	        fi; \
	    done; \
	done; exit $$status

# LINE COVERAGE
# Every test runs on a build with line coverage. The merged figure for each
# RTL file is printed from the lcov output.
ctl-cov: $(CTL_RTL) $(CTL_TB_DEPS)
	mkdir -p $(CTL_BUILD)/cov
	verilator --binary --timing -O2 --coverage-line -Wno-fatal -Wno-lint -Wno-style \
	    -Itb/unit/ctl --top-module tb_control -Mdir $(CTL_BUILD)/cov/obj $(CTL_RTL) $(CTL_TB) \
	    > $(CTL_BUILD)/cov/build.log 2>&1 || { tail -20 $(CTL_BUILD)/cov/build.log; exit 1; }
	@status=0; \
	for t in $(CTL_TESTS); do \
	    $(CTL_BUILD)/cov/obj/Vtb_control +test=$$t +limit_ns=500000000 \
	        +verilator+coverage+file+$(CTL_BUILD)/cov/$$t.dat > $(CTL_BUILD)/cov/$$t.log 2>&1; \
	    grep -q "^PASS $$t:" $(CTL_BUILD)/cov/$$t.log || { echo "FAIL $$t"; status=1; }; \
	done; exit $$status
	verilator_coverage --write-info $(CTL_BUILD)/cov/merged.info \
	    $(addprefix $(CTL_BUILD)/cov/,$(addsuffix .dat,$(CTL_TESTS)))
	@awk -F'[:,]' '/^SF:/ { file = $$2 } \
	      /^DA:/ && file ~ /rtl\// { lines[file]++; if ($$3 > 0) hit[file]++ } \
	      END { for (f in lines) { printf "%-40s %4d/%4d %5.1f%%\n", f, hit[f], lines[f], \
	                                      100 * hit[f] / lines[f]; all += lines[f]; got += hit[f] } \
	            if (all == 0) { print "FAIL no RTL lines in the coverage data"; exit 1 } \
	            printf "RTL lines %d/%d %.1f%%\n", got, all, 100 * got / all }' \
	    $(CTL_BUILD)/cov/merged.info

# SYNTHESIS
# The capture EBR count is a requirement figure: 32 DP16KD per path, one for
# the flash page buffer and one each for the setting and status stores, 131
# in all. The options follow the top-level flow.
CTL_SYNTH_OPTS ?= -nowidelut

$(CTL_BUILD)/synth/stat.txt: $(CTL_RTL)
	mkdir -p $(CTL_BUILD)/synth
	yosys -q -l $(CTL_BUILD)/synth/yosys.log \
	    -p "read_verilog $(CTL_RTL); synth_ecp5 $(CTL_SYNTH_OPTS) -top control -noflatten; \
	        tee -q -o $@ stat; flatten; write_json $(CTL_BUILD)/synth/control.json"

ctl-synth: $(CTL_BUILD)/synth/stat.txt
	@awk '/=== design hierarchy ===/ { top = 1 } \
	      top && $$2 == "DP16KD" { ebr = $$1 } \
	      /^=== / { module = $$2 } \
	      !top && module ~ /reg_file/ && $$2 == "DP16KD" { store_ebr += $$1 } \
	      !top && module ~ /reg_file/ && $$2 == "TRELLIS_DPR16X4" { store_lutram += $$1 } \
	      $$2 == "LUT4" || $$2 == "TRELLIS_DPR16X4" || $$2 == "DP16KD" || $$2 == "TRELLIS_FF" \
	          { printf "%-60s %6d %s\n", module, $$1, $$2 } \
	      END { status = 0; \
	            if (ebr != 131) { print "FAIL DP16KD count " ebr ", expected 131"; status = 1 } \
	            else print "pass DP16KD count 131"; \
	            if (store_ebr != 2 || store_lutram != 0) { \
	                print "FAIL reg_file stores in " store_ebr + 0 " DP16KD and " store_lutram + 0 \
	                      " TRELLIS_DPR16X4, expected 2 and 0"; status = 1 } \
	            else print "pass reg_file stores in 2 DP16KD"; \
	            exit status }' $<

# OUT-OF-CONTEXT TIMING
# Each clock is constrained a third above its own frequency, so that the
# unit leaves margin for the full design.
$(CTL_BUILD)/pnr/report.json: $(CTL_BUILD)/synth/stat.txt
	mkdir -p $(CTL_BUILD)/pnr
	printf 'ctx.addClock("clk_ctl", 82)\nctx.addClock("clk_cxl", 164)\n' > $(CTL_BUILD)/pnr/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	    --json $(CTL_BUILD)/synth/control.json --pre-pack $(CTL_BUILD)/pnr/clocks.py --seed 1 \
	    --report $@ --log $(CTL_BUILD)/pnr/nextpnr.log

ctl-pnr: $(CTL_BUILD)/pnr/report.json
	grep -E "Max frequency for clock|Device utilisation" -A0 $(CTL_BUILD)/pnr/nextpnr.log | tail -4

# MULTIBOOT IMAGE
# The field image sits at 0, the golden image at GOLDEN_ADDR and the jump
# table at the end of the flash. The bitstreams are those of make pack
# (golden) and make field.
# ecpmulti 1.4 writes the jump table only with --golden and at least one
# --address, and each --address needs one more --input. A second copy of the
# golden image therefore fills a spare slot at SPARE_ADDR, above the golden
# address, where the upgrade cannot write either.
GOLDEN_BIT ?= $(BUILD)/flow/repeater_top.bit
FIELD_BIT ?= $(BUILD)/flow/field/repeater_top_field.bit
FLASH_MBIT ?= 128
GOLDEN_ADDR ?= 0x400000
SPARE_ADDR ?= 0x800000

$(CTL_BUILD)/multiboot.bin: $(GOLDEN_BIT) $(FIELD_BIT)
	mkdir -p $(CTL_BUILD)
	ecpmulti --flashsize $(FLASH_MBIT) --input $(FIELD_BIT) --input $(GOLDEN_BIT) \
	    --address $(SPARE_ADDR) --golden $(GOLDEN_BIT) --goldenaddr $(GOLDEN_ADDR) \
	    --output $@.part > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.part $@

image: $(CTL_BUILD)/multiboot.bin scripts/check_multiboot.py
	$(PYTHON) scripts/check_multiboot.py --image $< --golden-addr $(GOLDEN_ADDR) \
	    --spare-addr $(SPARE_ADDR) --flash-mbit $(FLASH_MBIT)

# Two stand-in bitstreams, to run the image build before the full design exists
$(CTL_BUILD)/image-test/%.bit: tb/unit/ctl/image_top.v
	mkdir -p $(CTL_BUILD)/image-test
	yosys -q -p "read_verilog $<; chparam -set IMAGE $(if $(findstring golden,$*),1,2) image_top; \
	    synth_ecp5 -top image_top -json $(CTL_BUILD)/image-test/$*.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf-allow-unconstrained -q \
	    --json $(CTL_BUILD)/image-test/$*.json --textcfg $(CTL_BUILD)/image-test/$*.config \
	    --log $(CTL_BUILD)/image-test/$*.log
	ecppack --compress $(CTL_BUILD)/image-test/$*.config $@

ctl-image-test: $(CTL_BUILD)/image-test/golden.bit $(CTL_BUILD)/image-test/field.bit
	$(MAKE) image GOLDEN_BIT=$(CTL_BUILD)/image-test/golden.bit \
	    FIELD_BIT=$(CTL_BUILD)/image-test/field.bit CTL_BUILD=$(CTL_BUILD)/image-test

# BOOT MODEL
# scripts/boot_cases.py writes each case image (a good image, corrupt field
# slots and the stops of the upgrade sequence) and runs scripts/boot_model.py
# on it. With the model's CRC check switched off the cases must fail on the
# flipped frame bit, which shows that they depend on that check.
define boot_cases
	$(PYTHON) scripts/boot_cases.py --image $(1) --golden-addr $(GOLDEN_ADDR) \
	    --flash-mbit $(FLASH_MBIT) --out $(2) --ecpunpack
	@$(PYTHON) scripts/boot_cases.py --image $(1) --golden-addr $(GOLDEN_ADDR) \
	    --flash-mbit $(FLASH_MBIT) --out $(2) --model-option=--no-crc --log-suffix=-no-crc \
	    > $(2)/no-crc.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL frame_bit_flipped:" $(2)/no-crc.log; then \
	    echo "caught the model without its CRC check"; \
	else echo "MISSED the model without its CRC check (see $(2)/no-crc.log)"; exit 1; fi
endef

boot-test: ctl-image-test scripts/boot_model.py scripts/boot_cases.py
	$(call boot_cases,$(CTL_BUILD)/image-test/multiboot.bin,$(CTL_BUILD)/image-test/boot)

# RELEASE IMAGE
# Both slots hold the packed design bitstream of make pack unless GOLDEN_BIT
# or FIELD_BIT is given on the command line. The image is always rebuilt,
# because a change of bitstream path alone would not make it out of date.
RELEASE_GOLDEN_BIT := $(if $(filter command line environment,$(origin GOLDEN_BIT)),$(GOLDEN_BIT),$(BUILD)/flow/repeater_top.bit)
RELEASE_FIELD_BIT := $(if $(filter command line environment,$(origin FIELD_BIT)),$(FIELD_BIT),$(RELEASE_GOLDEN_BIT))

release-image: $(RELEASE_GOLDEN_BIT) $(RELEASE_FIELD_BIT) scripts/boot_model.py scripts/boot_cases.py
	rm -f $(CTL_BUILD)/release/multiboot.bin
	$(MAKE) image GOLDEN_BIT=$(RELEASE_GOLDEN_BIT) FIELD_BIT=$(RELEASE_FIELD_BIT) \
	    CTL_BUILD=$(CTL_BUILD)/release
	$(call boot_cases,$(CTL_BUILD)/release/multiboot.bin,$(CTL_BUILD)/release/boot)

# GOLDEN IMAGE
# The golden bitstream is that of release 1.0, named by its commit and
# SHA-256 in flow/golden.csv. scripts/golden.py extracts that commit into
# $(GOLDEN_DIR)/src, runs its own make pack there (log and exit status in
# pack.log and pack.status beside it) and keeps the result only if its hash
# matches. A copy with the right hash is reused, so the rebuild (about 97
# minutes, nextpnr 91 of them) runs once per build folder.
GOLDEN_TABLE := flow/golden.csv
GOLDEN_COMMIT := $(shell awk -F, '$$1 == "golden" { print $$2 }' $(GOLDEN_TABLE))
GOLDEN_DIR := $(BUILD)/golden

golden:
	$(PYTHON) scripts/golden.py rebuild --table $(GOLDEN_TABLE) --out $(GOLDEN_DIR)

# FIELD FLASH IMAGE
# The 26-tap bitstream of make field at 0, the golden bitstream at
# GOLDEN_ADDR and its spare copy at SPARE_ADDR. The golden file must match the
# committed hash before ecpmulti runs, and afterwards both golden slots must
# unpack to its configuration, or the image is deleted. GOLDEN_SHA256
# replaces the committed hash for tests on stand-in bitstreams. It is taken
# from the command line only and refused with the golden bitstream of make
# golden.
FIELD_IMAGE_GOLDEN ?= $(GOLDEN_DIR)/repeater_top_golden.bit
FIELD_IMAGE_FIELD ?= $(BUILD)/flow/field/repeater_top_field.bit
FIELD_IMAGE_BUILD ?= $(CTL_BUILD)/field-image
GOLDEN_SHA256 :=
FIELD_IMAGE_RELEASE := $(filter $(GOLDEN_DIR)/repeater_top_golden.bit,$(FIELD_IMAGE_GOLDEN))

# Stopped while reading the makefiles, before make golden could start a rebuild
ifneq ($(and $(GOLDEN_SHA256),$(FIELD_IMAGE_RELEASE)),)
$(error GOLDEN_SHA256 is for stand-ins, not for $(FIELD_IMAGE_GOLDEN))
endif

field-image: $(if $(FIELD_IMAGE_RELEASE),golden) \
        scripts/golden.py scripts/check_multiboot.py scripts/boot_model.py scripts/boot_cases.py
	rm -f $(FIELD_IMAGE_BUILD)/multiboot.bin
	@test -f $(FIELD_IMAGE_FIELD) || { echo "FAIL no field bitstream at $(FIELD_IMAGE_FIELD) (make field)"; exit 1; }
	$(PYTHON) scripts/golden.py bit --bit $(FIELD_IMAGE_GOLDEN) --table $(GOLDEN_TABLE) \
	    $(if $(GOLDEN_SHA256),--sha256 $(GOLDEN_SHA256))
	$(MAKE) image GOLDEN_BIT=$(FIELD_IMAGE_GOLDEN) FIELD_BIT=$(FIELD_IMAGE_FIELD) CTL_BUILD=$(FIELD_IMAGE_BUILD)
	$(PYTHON) scripts/golden.py slot --image $(FIELD_IMAGE_BUILD)/multiboot.bin --bit $(FIELD_IMAGE_GOLDEN) \
	    --address $(GOLDEN_ADDR) --address $(SPARE_ADDR) --out $(FIELD_IMAGE_BUILD)/slots \
	    || { rm -f $(FIELD_IMAGE_BUILD)/multiboot.bin; echo "FAIL image deleted"; exit 1; }
	$(call boot_cases,$(FIELD_IMAGE_BUILD)/multiboot.bin,$(FIELD_IMAGE_BUILD)/boot)
	sha256sum $(FIELD_IMAGE_FIELD) $(FIELD_IMAGE_GOLDEN) $(FIELD_IMAGE_BUILD)/multiboot.bin

# The stand-ins must pass with their own hash and be refused with the
# committed one. The slot check must refuse a golden slot with a flipped bit
# and a slot compared with the other stand-in.
FIELD_TEST_BUILD := $(CTL_BUILD)/field-image-test

field-image-test: scripts/golden.py
	$(MAKE) ctl-image-test CTL_BUILD=$(FIELD_TEST_BUILD)
	$(MAKE) field-image FIELD_IMAGE_GOLDEN=$(FIELD_TEST_BUILD)/image-test/golden.bit \
	    FIELD_IMAGE_FIELD=$(FIELD_TEST_BUILD)/image-test/field.bit FIELD_IMAGE_BUILD=$(FIELD_TEST_BUILD)/own \
	    GOLDEN_SHA256=$$(sha256sum $(FIELD_TEST_BUILD)/image-test/golden.bit | cut -c1-64)
	@$(MAKE) field-image FIELD_IMAGE_GOLDEN=$(FIELD_TEST_BUILD)/image-test/golden.bit \
	    FIELD_IMAGE_FIELD=$(FIELD_TEST_BUILD)/image-test/field.bit FIELD_IMAGE_BUILD=$(FIELD_TEST_BUILD)/committed \
	    > $(FIELD_TEST_BUILD)/committed.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL golden bitstream: .* has SHA-256" $(FIELD_TEST_BUILD)/committed.log \
	        && [ ! -e $(FIELD_TEST_BUILD)/committed/multiboot.bin ]; then \
	    echo "refused the stand-in golden bitstream against the committed hash"; \
	else echo "MISSED the stand-in against the committed hash (see $(FIELD_TEST_BUILD)/committed.log)"; exit 1; fi
	@$(PYTHON) scripts/golden.py slot --image $(FIELD_TEST_BUILD)/own/boot/golden_corrupt.bin \
	    --bit $(FIELD_TEST_BUILD)/image-test/golden.bit --address $(GOLDEN_ADDR) \
	    --out $(FIELD_TEST_BUILD)/corrupt > $(FIELD_TEST_BUILD)/corrupt.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL slot" $(FIELD_TEST_BUILD)/corrupt.log; then \
	    echo "refused the golden slot with a flipped bit"; \
	else echo "MISSED the golden slot with a flipped bit (see $(FIELD_TEST_BUILD)/corrupt.log)"; exit 1; fi
	@$(PYTHON) scripts/golden.py slot --image $(FIELD_TEST_BUILD)/own/multiboot.bin \
	    --bit $(FIELD_TEST_BUILD)/image-test/field.bit --address $(GOLDEN_ADDR) \
	    --out $(FIELD_TEST_BUILD)/swapped > $(FIELD_TEST_BUILD)/swapped.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL slot .* configuration differs" $(FIELD_TEST_BUILD)/swapped.log; then \
	    echo "refused the golden slot against the field stand-in"; \
	else echo "MISSED the golden slot against the field stand-in (see $(FIELD_TEST_BUILD)/swapped.log)"; exit 1; fi

# RELEASE CONTROL BLOCK
# The control RTL of the golden commit, which runs the upgrade in the field.
# Each target extracts its own copy, because CI runs them side by side.
%/release-rtl/commit: $(GOLDEN_TABLE)
	rm -rf $(@D) $(@D).tar
	mkdir -p $(@D)
	git archive --format=tar -o $(@D).tar $(GOLDEN_COMMIT) rtl/common rtl/ctl
	tar -x -f $(@D).tar -C $(@D)
	echo $(GOLDEN_COMMIT) > $@

release_rtl = $(addprefix $(1)/release-rtl/rtl/,common/sync_bit.v common/reset_sync.v common/cdc_handshake.v ctl/*.v)

# BUILD REGISTER
# The regs test reads BUILD against a value given on the command line: 0x18
# for the release RTL at its defaults, 0x11A for the working tree at TAPS 26
# and IMAGE 1. The field bench must fail when it expects 0x18.
CTL_BUILD_REG := $(CTL_BUILD)/build-reg

ctl-build-reg: $(CTL_BUILD_REG)/release-rtl/commit $(CTL_RTL) $(CTL_TB_DEPS)
	mkdir -p $(CTL_BUILD_REG)
	iverilog -g2005 -Itb/unit/ctl -DRELEASE_CONTROL -s tb_control -o $(CTL_BUILD_REG)/golden.vvp $(call release_rtl,$(CTL_BUILD_REG)) $(CTL_TB)
	iverilog -g2005 -Itb/unit/ctl -s tb_control -P tb_control.TAPS=26 -P tb_control.IMAGE=1 \
	    -o $(CTL_BUILD_REG)/field.vvp $(CTL_RTL) $(CTL_TB)
	@status=0; \
	for run in golden:00000018:PASS field:0000011a:PASS field:00000018:FAIL; do \
	    bench=$${run%%:*}; rest=$${run#*:}; value=$${rest%%:*}; expect=$${rest#*:}; \
	    log=$(CTL_BUILD_REG)/$$bench-$$value.log; \
	    vvp -n $(CTL_BUILD_REG)/$$bench.vvp +test=regs +build=$$value > $$log 2>&1; \
	    if grep -q "^$$expect regs:" $$log; then echo "$$expect regs as expected on the $$bench bench with BUILD 0x$$value"; \
	    else echo "FAIL $$bench bench, BUILD 0x$$value: expected $$expect (see $$log)"; status=1; fi; \
	done; exit $$status

# Each full synthesis log must derive reg_file once with its own parameters:
# the golden rebuild at TAPS 24 IMAGE 0 and make field at TAPS 26 IMAGE 1.
GOLDEN_SYNTH_LOG ?= $(GOLDEN_DIR)/src/build/flow/synth/yosys.log
FIELD_SYNTH_LOG ?= $(BUILD)/flow/field/synth/yosys.log

build-reg-netlists: scripts/golden.py
	$(PYTHON) scripts/golden.py netlist --log $(GOLDEN_SYNTH_LOG) --taps 24 --image 0
	$(PYTHON) scripts/golden.py netlist --log $(FIELD_SYNTH_LOG) --taps 26 --image 1
	@! $(PYTHON) scripts/golden.py netlist --log $(GOLDEN_SYNTH_LOG) --taps 26 --image 1 > /dev/null \
	    && echo "refused the golden log as a field netlist"

# FIELD UPGRADE BY THE GOLDEN CONTROL BLOCK
# The control block of the release RTL (TAPS 24, IMAGE 0, product golden
# address and time-outs) writes the field slot of an image into a 16 MiB flash
# model through the host port. The flash starts with an older image in the
# field slot, and the boot model must boot the field slot of the result.
# upgrade-test (in CI) runs on the stand-ins and sends only the first pages,
# both pages at every erase-block boundary and the last page through the
# engine. field-upgrade sends every page of the field image.
UPGRADE_BUILD := $(CTL_BUILD)/upgrade
UPGRADE_PAGES ?= all
UPGRADE_OUT ?= $(UPGRADE_BUILD)/field

$(UPGRADE_BUILD)/vl/Vtb_control: $(UPGRADE_BUILD)/release-rtl/commit $(CTL_TB_DEPS)
	mkdir -p $(UPGRADE_BUILD)/vl
	verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Itb/unit/ctl -DRELEASE_CONTROL \
	    --top-module tb_control -GTAPS=24 -GIMAGE=0 -GGOLDEN=$$(($(GOLDEN_ADDR))) -GFLASH_LOG2=24 \
	    -GERASE_LIMIT=245760000 -Mdir $(UPGRADE_BUILD)/vl/obj $(call release_rtl,$(UPGRADE_BUILD)) $(CTL_TB) \
	    > $(UPGRADE_BUILD)/vl/build.log 2>&1 || { tail -20 $(UPGRADE_BUILD)/vl/build.log; exit 1; }
	cp $(UPGRADE_BUILD)/vl/obj/Vtb_control $@

# $(1) flash image, $(2) output folder, $(3) pages through the engine (all or part)
define upgrade_run
	mkdir -p $(2)
	$(PYTHON) scripts/upgrade_check.py start --image $(1) --golden-addr $(GOLDEN_ADDR) \
	    --flash-mbit $(FLASH_MBIT) --out $(2)/start.bin
	$(UPGRADE_BUILD)/vl/Vtb_control +test=upgrade +pages=$(3) +build=00000018 +flash_in=$(2)/start.bin \
	    +image_in=$(1) +flash_out=$(2)/flash.hex +limit_ns=60000000000 > $(2)/bench.log 2>&1; \
	grep -E "^(field slot|pages|upgrade done|- Verilator: .finish)" $(2)/bench.log; \
	grep -q "^PASS upgrade:" $(2)/bench.log || { tail -30 $(2)/bench.log; exit 1; }
	$(PYTHON) scripts/upgrade_check.py check --image $(1) --golden-addr $(GOLDEN_ADDR) \
	    --flash-mbit $(FLASH_MBIT) --start $(2)/start.bin --dump $(2)/flash.hex --out $(2)/flash.bin
endef

upgrade-test: $(UPGRADE_BUILD)/vl/Vtb_control scripts/upgrade_check.py scripts/boot_cases.py
	$(MAKE) ctl-image-test CTL_BUILD=$(UPGRADE_BUILD)
	$(call upgrade_run,$(UPGRADE_BUILD)/image-test/multiboot.bin,$(UPGRADE_BUILD)/stand-in,part)
	@$(PYTHON) scripts/upgrade_check.py start --image $(UPGRADE_BUILD)/image-test/multiboot.bin \
	    --golden-addr $(GOLDEN_ADDR) --case golden_corrupt --out $(UPGRADE_BUILD)/stand-in/other.bin > /dev/null; \
	$(PYTHON) scripts/upgrade_check.py check --image $(UPGRADE_BUILD)/image-test/multiboot.bin \
	    --golden-addr $(GOLDEN_ADDR) --start $(UPGRADE_BUILD)/stand-in/other.bin \
	    --dump $(UPGRADE_BUILD)/stand-in/flash.hex --out $(UPGRADE_BUILD)/stand-in/other-final.bin \
	    > $(UPGRADE_BUILD)/stand-in/other.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "^FAIL .* at or above the golden address" $(UPGRADE_BUILD)/stand-in/other.log; then \
	    echo "caught a golden slot that differs from the starting flash"; \
	else echo "MISSED a golden slot that differs from the starting flash"; exit 1; fi
	rm -f $(UPGRADE_BUILD)/stand-in/flash.hex $(UPGRADE_BUILD)/stand-in/other*.bin

field-upgrade: $(UPGRADE_BUILD)/vl/Vtb_control scripts/upgrade_check.py scripts/boot_cases.py
	@test -f $(FIELD_IMAGE_BUILD)/multiboot.bin || \
	    { echo "FAIL no field flash image at $(FIELD_IMAGE_BUILD)/multiboot.bin (make field-image)"; exit 1; }
	$(call upgrade_run,$(FIELD_IMAGE_BUILD)/multiboot.bin,$(UPGRADE_OUT),$(UPGRADE_PAGES))
	rm -f $(UPGRADE_OUT)/flash.hex
