# SEQUENCER AND COMBINER UNIT TEST

CMB_BUILD  = build/cmb
CMB_DATA   = $(CMB_BUILD)/data
CMB_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CMB_RTL    = rtl/hstx_pkg.sv rtl/hstx_cg.sv rtl/hstx_sram_256x32.sv rtl/hstx_seq.sv \
             rtl/hstx_cmb_round.sv rtl/hstx_cmb_sum.sv rtl/hstx_cmb_car.sv rtl/hstx_cmb_jump.sv rtl/hstx_cmb.sv
CMB_TB     = tb/cells/sg13g2_slgcp_1.sv \
             $(CMB_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(CMB_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
             tests/unit/cmb/tb_cmb.sv
CMB_BINARY = $(CMB_BUILD)/obj/Vtb_cmb

.PHONY: unit-cmb unit-cmb-data unit-cmb-sim

unit-cmb-data:
	@mkdir -p $(CMB_DATA)
	PYTHONPATH=model python3 tests/unit/cmb/gen_cmb.py --out $(CMB_DATA)

$(CMB_BINARY): $(CMB_RTL) $(CMB_TB)
	@mkdir -p $(CMB_BUILD)
	verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tb_cmb -Mdir $(CMB_BUILD)/obj $(CMB_RTL) $(CMB_TB) > $(CMB_BUILD)/verilate.log 2>&1 \
	  || (tail -30 $(CMB_BUILD)/verilate.log; exit 1)

# The second run holds rst_n from time zero, so no register sees a falling reset edge, as at
# the top level after power-up. The third run changes one expected sample and must fail, so
# the check is seen to work.
unit-cmb: unit-cmb-data $(CMB_BINARY)
	$(CMB_BINARY) +data=$(CMB_DATA) > $(CMB_BUILD)/unit.log 2>&1; cat $(CMB_BUILD)/unit.log
	@grep -qx "UNIT PASS" $(CMB_BUILD)/unit.log
	$(CMB_BINARY) +data=$(CMB_DATA) +power_on > $(CMB_BUILD)/power_on.log 2>&1; cat $(CMB_BUILD)/power_on.log
	@grep -qx "UNIT PASS" $(CMB_BUILD)/power_on.log
	$(CMB_BINARY) +data=$(CMB_DATA) +corrupt > $(CMB_BUILD)/corrupt.log 2>&1; true
	@grep -qx "UNIT FAIL" $(CMB_BUILD)/corrupt.log || (echo "UNIT FAIL: corrupted sample not detected"; exit 1)
	@echo "unit-cmb: corrupted sample detected as expected"

# The same testbench on the simulator, whose command tools/tools.mk gives as SIM_RUN. An
# assertion that fails there does not stop the run, so the log is searched for errors too.
unit-cmb-sim: unit-cmb-data
	@test -n "$(SIM_RUN)" || (echo "UNIT FAIL: SIM_RUN is not defined"; exit 1)
	SIM_TOP=tb_cmb SIM_DEFINES=FUNCTIONAL $(SIM_LIST) $(CMB_BUILD)/files.f $(CMB_RTL) $(CMB_TB)
	$(SIM_RUN) $(CMB_BUILD)/files.f +data=$(CMB_DATA) > $(CMB_BUILD)/sim.log 2>&1; tail -2 $(CMB_BUILD)/sim.log
	@grep -qx "UNIT PASS" $(CMB_BUILD)/sim.log
	@! grep -qi "error" $(CMB_BUILD)/sim.log || (echo "UNIT FAIL: the simulator reported errors"; exit 1)
