# SOLVER UNIT
SLV_BUILD   := $(BUILD)/solver
SLV_CASES   ?= model stream burst tail reset gaps
SLV_SAMPLES ?= 1200
SLV_SAMPLES_LOOKAHEAD ?= 600
SLV_FREQ    ?= 123
SLV_SEED    ?= 1

.PHONY: solver-sim solver-sim-lookahead solver-ooc-lookahead solver-sim-field solver-cells solver-area solver-ooc solver-ooc-field

TEST_TARGETS += solver-sim solver-sim-lookahead solver-cells

solver-sim:
	$(PYTHON) tb/unit/solver/run_cases.py --out $(SLV_BUILD)/sim --samples $(SLV_SAMPLES) $(SLV_CASES)

# The look-ahead core is not in the image, but stays bit-exact with its sweep.
solver-sim-lookahead:
	$(PYTHON) tb/unit/solver/run_cases.py --out $(SLV_BUILD)/sim-lookahead --sweep lookahead \
	    --samples $(SLV_SAMPLES_LOOKAHEAD) $(SLV_CASES)

solver-sim-field:
	$(PYTHON) tb/unit/solver/run_cases.py --out $(SLV_BUILD)/sim26 --taps 26 --samples $(SLV_SAMPLES) $(SLV_CASES)

# Hand-placed carry-chain, LUT4 and PFUMX cells against their arithmetic, on the cell
# models of the installed yosys. The spoiled run must fail, and so must every build
# with one applied INIT entry of the port and or-chain cells flipped.
SLV_CELLS := tb/unit/solver/tb_cells.v tb/unit/solver/ecp5_cells.v rtl/solver/solver_and_add.v \
             rtl/solver/solver_acc_add.v rtl/solver/solver_lmul.v rtl/solver/solver_kmul.v \
             rtl/solver/solver_bound.v rtl/solver/solver_step.v rtl/solver/solver_port.v \
             rtl/solver/solver_shift_port.v rtl/solver/solver_or_add.v rtl/solver/solver_row_sum.v

solver-cells:
	mkdir -p $(SLV_BUILD)/cells
	iverilog -g2012 -DSYNTHESIS -I $$(yosys-config --datdir)/ecp5 -o $(SLV_BUILD)/cells/good.vvp $(SLV_CELLS)
	vvp -n $(SLV_BUILD)/cells/good.vvp > $(SLV_BUILD)/cells/good.log
	grep '^PASS' $(SLV_BUILD)/cells/good.log
	iverilog -g2012 -DSYNTHESIS -P tb_cells.BREAK=1 -I $$(yosys-config --datdir)/ecp5 -o $(SLV_BUILD)/cells/spoiled.vvp $(SLV_CELLS)
	vvp -n $(SLV_BUILD)/cells/spoiled.vvp > $(SLV_BUILD)/cells/spoiled.log
	grep '^FAIL' $(SLV_BUILD)/cells/spoiled.log
	$(PYTHON) tb/unit/solver/spoil_cells.py --out $(SLV_BUILD)/cells/init \
	    --include $$(yosys-config --datdir)/ecp5 $(SLV_CELLS)

# LUT4 positions per module and per register fed
solver-area:
	sh flow/ooc/solver/area.sh $(SLV_BUILD)/area24 24

# Out of context at a third above 92.16 MHz, release and field taps.
solver-ooc:
	sh flow/ooc/solver/run.sh $(SLV_BUILD)/ooc24-$(SLV_SEED) 24 $(SLV_FREQ) $(SLV_SEED)

solver-ooc-lookahead:
	sh flow/ooc/solver/run.sh $(SLV_BUILD)/ooc24-lookahead-$(SLV_SEED) 24 $(SLV_FREQ) $(SLV_SEED) -nowidelut static 1

solver-ooc-field:
	sh flow/ooc/solver/run.sh $(SLV_BUILD)/ooc26-$(SLV_SEED) 26 $(SLV_FREQ) $(SLV_SEED)
