# SELECTION UNIT TEST

SEL_BUILD    = build/sel
SEL_UNIT     = rtl/hstx_cg.sv rtl/hstx_sel_table.sv rtl/hstx_sel_setup.sv \
               rtl/hstx_sel_window.sv rtl/hstx_sel_pack.sv rtl/hstx_sel.sv
SEL_TB       = tb/cells/sg13g2_slgcp_1.sv tests/unit/sel/tb_sel.sv
SEL_CASES    = directed random edge full
SEL_LANES    = 4 5 6 7 8 9 10 11 12
SEL_VERILATE = verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style \
               --top-module tb_sel

# The full case reads at full rate, so that it shows the selection time of a full TTI.
SEL_RUN_full = +rate=100 +hold=0

.PHONY: unit-sel unit-sel-data unit-sel-lanes unit-sel-sim

unit-sel-data:
	@mkdir -p $(SEL_BUILD)
	PYTHONPATH=model python3 tests/unit/sel/gen_sel.py --out $(SEL_BUILD)/directed > $(SEL_BUILD)/directed.txt
	PYTHONPATH=model python3 tests/unit/sel/gen_sel.py --out $(SEL_BUILD)/random --random --seed 1 > $(SEL_BUILD)/random.txt
	PYTHONPATH=model python3 tests/unit/sel/gen_sel.py --out $(SEL_BUILD)/edge --edge --seed 2 > $(SEL_BUILD)/edge.txt
	PYTHONPATH=model python3 tests/unit/sel/gen_sel.py --out $(SEL_BUILD)/full --full > $(SEL_BUILD)/full.txt

$(SEL_BUILD)/obj/Vtb_sel: rtl/hstx_pkg.sv $(SEL_UNIT) $(SEL_TB)
	@mkdir -p $(SEL_BUILD)
	$(SEL_VERILATE) -Mdir $(SEL_BUILD)/obj rtl/hstx_pkg.sv $(SEL_UNIT) $(SEL_TB) \
	  > $(SEL_BUILD)/verilate.log 2>&1 || (tail -30 $(SEL_BUILD)/verilate.log; exit 1)

# The last run flips one expected bit and must fail, so the check is seen to work.
unit-sel: unit-sel-data $(SEL_BUILD)/obj/Vtb_sel
	@for c in $(SEL_CASES); do \
	  case $$c in full) args="$(SEL_RUN_full)";; *) args="";; esac; \
	  $(SEL_BUILD)/obj/Vtb_sel +vec=$(SEL_BUILD)/$$c $$args > $(SEL_BUILD)/$$c.log 2>&1; \
	  echo "$$c: $$(grep '^build' $(SEL_BUILD)/$$c.log)"; \
	  grep -qx "UNIT PASS" $(SEL_BUILD)/$$c.log || { cat $(SEL_BUILD)/$$c.log | head -40; echo "UNIT FAIL"; exit 1; }; \
	done
	$(SEL_BUILD)/obj/Vtb_sel +vec=$(SEL_BUILD)/directed +corrupt > $(SEL_BUILD)/corrupt.log 2>&1; true
	@grep -q "^UNIT FAIL" $(SEL_BUILD)/corrupt.log || { echo "UNIT FAIL: corrupted word not detected"; exit 1; }
	@echo "unit-sel: corrupted word detected as expected"
	@echo "UNIT PASS"

# Every lane count the unit supports, each from a scratch copy of the package.
unit-sel-lanes: unit-sel-data
	@for n in $(SEL_LANES); do \
	  dir=$(SEL_BUILD)/lanes$$n; mkdir -p $$dir; \
	  sed 's/\(localparam int LANES *= *\)[0-9]*;/\1'$$n';/' rtl/hstx_pkg.sv > $$dir/hstx_pkg.sv; \
	  grep -q "LANES *= *$$n;" $$dir/hstx_pkg.sv || { echo "UNIT FAIL: LANES not set to $$n"; exit 1; }; \
	  $(SEL_VERILATE) -Mdir $$dir/obj $$dir/hstx_pkg.sv $(SEL_UNIT) $(SEL_TB) > $$dir/verilate.log 2>&1 \
	    || { tail -30 $$dir/verilate.log; exit 1; }; \
	  for c in $(SEL_CASES); do \
	    case $$c in full) args="$(SEL_RUN_full)";; *) args="";; esac; \
	    $$dir/obj/Vtb_sel +vec=$(SEL_BUILD)/$$c $$args > $$dir/$$c.log 2>&1; \
	    echo "LANES $$n $$c: $$(grep '^UNIT' $$dir/$$c.log), $$(grep '^build' $$dir/$$c.log | sed 's/^.*dropped, //')"; \
	    grep -qx "UNIT PASS" $$dir/$$c.log || exit 1; \
	  done; \
	done

# The simulator's command comes from the tool settings as SIM_RUN.
unit-sel-sim: unit-sel-data
	@test -n "$(SIM_RUN)" || { echo "UNIT FAIL: SIM_RUN is not set"; exit 1; }
	SIM_TOP=tb_sel $(SIM_LIST) $(SEL_BUILD)/files.f rtl/hstx_pkg.sv $(SEL_UNIT) $(SEL_TB)
	$(SIM_RUN) $(SEL_BUILD)/files.f +vec=$(SEL_BUILD)/directed > $(SEL_BUILD)/sim.log 2>&1; tail -3 $(SEL_BUILD)/sim.log
	@grep -qx "UNIT PASS" $(SEL_BUILD)/sim.log
	@! grep -qi "error" $(SEL_BUILD)/sim.log || { echo "UNIT FAIL: the simulator reported errors"; exit 1; }
