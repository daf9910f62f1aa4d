# COLLECTION UNIT TEST

COL_BUILD  = build/col
COL_SRAM   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COL_UNIT   = rtl/hstx_cg.sv rtl/hstx_sram_512x64.sv \
             rtl/hstx_col_seq.sv rtl/hstx_col_stream.sv rtl/hstx_col_pack.sv rtl/hstx_col.sv
COL_TB     = tb/cells/sg13g2_slgcp_1.sv \
             $(COL_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(COL_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             tests/unit/col/tb_col.sv
COL_LANES  = 4 5 6 7 8 9 10 11 12
COL_VERILATE = verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style \
               -DFUNCTIONAL --top-module tb_col

.PHONY: unit-col unit-col-data unit-col-lanes unit-col-sim

unit-col-data:
	@mkdir -p $(COL_BUILD)
	PYTHONPATH=model python3 tests/unit/col/gen_col.py --out $(COL_BUILD)

$(COL_BUILD)/obj/Vtb_col: rtl/hstx_pkg.sv $(COL_UNIT) $(COL_TB)
	@mkdir -p $(COL_BUILD)
	$(COL_VERILATE) -Mdir $(COL_BUILD)/obj rtl/hstx_pkg.sv $(COL_UNIT) $(COL_TB) \
	  > $(COL_BUILD)/verilate.log 2>&1 || (tail -30 $(COL_BUILD)/verilate.log; exit 1)

# The second run flips one expected bit and must fail, so the check is seen to work.
unit-col: unit-col-data $(COL_BUILD)/obj/Vtb_col
	$(COL_BUILD)/obj/Vtb_col +data=$(COL_BUILD) > $(COL_BUILD)/unit.log 2>&1; cat $(COL_BUILD)/unit.log
	@grep -qx "UNIT PASS" $(COL_BUILD)/unit.log
	$(COL_BUILD)/obj/Vtb_col +data=$(COL_BUILD) +corrupt > $(COL_BUILD)/corrupt.log 2>&1; true
	@grep -q "^UNIT FAIL" $(COL_BUILD)/corrupt.log || (echo "UNIT FAIL: corrupted image not detected"; exit 1)
	@echo "unit-col: corrupted image detected as expected"

# Every lane count the datapath supports, each from a scratch copy of the package.
unit-col-lanes: unit-col-data
	@for n in $(COL_LANES); do \
	  dir=$(COL_BUILD)/lanes$$n; mkdir -p $$dir; \
	  sed 's/\(localparam int LANES *= *\)[0-9]*;/\1'$$n';/' rtl/hstx_pkg.sv > $$dir/hstx_pkg.sv; \
	  grep -q "LANES *= *$$n;" $$dir/hstx_pkg.sv || { echo "UNIT FAIL: LANES not set to $$n"; exit 1; }; \
	  $(COL_VERILATE) -Mdir $$dir/obj $$dir/hstx_pkg.sv $(COL_UNIT) $(COL_TB) > $$dir/verilate.log 2>&1 \
	    || { tail -30 $$dir/verilate.log; exit 1; }; \
	  $$dir/obj/Vtb_col +data=$(COL_BUILD) > $$dir/unit.log 2>&1; \
	  echo "LANES $$n: $$(grep '^UNIT' $$dir/unit.log), $$(grep '^build 2' $$dir/unit.log | sed 's/^.*bits, //')"; \
	  grep -qx "UNIT PASS" $$dir/unit.log || exit 1; \
	done

# The simulator's command comes from the tool settings as SIM_RUN.
unit-col-sim: unit-col-data
	@test -n "$(SIM_RUN)" || { echo "UNIT FAIL: SIM_RUN is not set"; exit 1; }
	SIM_TOP=tb_col SIM_DEFINES=FUNCTIONAL $(SIM_LIST) $(COL_BUILD)/files.f rtl/hstx_pkg.sv $(COL_UNIT) $(COL_TB)
	$(SIM_RUN) $(COL_BUILD)/files.f +data=$(COL_BUILD) > $(COL_BUILD)/sim.log 2>&1; cat $(COL_BUILD)/sim.log
	@grep -qx "UNIT PASS" $(COL_BUILD)/sim.log
