TXTOP_BUILD := $(BUILD)/txtop
SYNTH_BUILD := $(BUILD)/synth
TOP_LPF     := constraints/zstd_offload.lpf
ECP5_CELLS  := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

# packages ahead of the modules that import them
TOP_ALL     := $(wildcard rtl/common/*.sv rtl/engine/*.sv rtl/link/*.sv rtl/ctrl/*.sv rtl/top/*.sv)
TOP_SOURCES  = rtl/pkg/zstd_pkg.sv $(filter %_pkg.sv,$(TOP_ALL)) $(filter-out %_pkg.sv,$(TOP_ALL))
ECP5_MODELS := $(wildcard sim/ecp5/*.sv)
TXTOP_VLT   := sim/ecp5/models.vlt rtl/top/lint.vlt tb/txtop/lint.vlt
TX_MERGE_SOURCES := rtl/pkg/zstd_pkg.sv rtl/link/tx_crc_pkg.sv rtl/common/sync_bits.sv \
                    rtl/common/async_fifo.sv rtl/top/pipe_delay.sv rtl/link/tx_merge.sv
TXTOP_SIM   := verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall

.PHONY: txtop-lint txtop-pins txtop-pins-selftest txtop-sim synth pack pack-selftest

txtop-lint:
	verilator --lint-only -Wall rtl/top/lint.vlt $(TX_MERGE_SOURCES) --top-module tx_merge
	verilator --lint-only -Wall rtl/common/sync_bits.sv rtl/link/tx_flow.sv --top-module tx_flow
	verilator --lint-only -Wall rtl/top/pipe_slice.sv --top-module pipe_slice
	verilator --lint-only -Wall --timing $(TXTOP_VLT) $(ECP5_MODELS) rtl/common/sync_bits.sv \
	  rtl/link/tx_phy.sv --top-module tx_phy
	verilator --lint-only -Wall --timing $(TXTOP_VLT) $(ECP5_MODELS) rtl/top/clocks.sv --top-module clocks
	verilator --lint-only -Wall --timing $(TXTOP_VLT) $(wildcard rtl/ctrl/lint.vlt tb/engine/lint.vlt) \
	  $(ECP5_MODELS) $(TOP_SOURCES) --top-module zstd_offload_top

txtop-pins:
	$(PYTHON) scripts/check_pins.py $(TOP_LPF)

txtop-pins-selftest:
	mkdir -p $(TXTOP_BUILD)/pins
	$(PYTHON) scripts/check_pins.py $(TOP_LPF) --selftest $(TXTOP_BUILD)/pins

txtop-sim:
	mkdir -p $(TXTOP_BUILD)
	$(TXTOP_SIM) $(TXTOP_VLT) --Mdir $(TXTOP_BUILD)/clocks -o clocks_tb $(ECP5_MODELS) \
	  rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/top/clocks.sv rtl/link/tx_phy.sv \
	  tb/txtop/clocks_tb.sv --top-module clocks_tb > $(TXTOP_BUILD)/clocks.build.log
	$(TXTOP_BUILD)/clocks/clocks_tb | tee $(TXTOP_BUILD)/clocks.log
	grep -q "^PASS clocks_tb" $(TXTOP_BUILD)/clocks.log
	$(TXTOP_SIM) tb/txtop/lint.vlt --Mdir $(TXTOP_BUILD)/flow -o tx_flow_tb rtl/common/sync_bits.sv \
	  rtl/link/tx_flow.sv tb/txtop/tx_flow_tb.sv --top-module tx_flow_tb > $(TXTOP_BUILD)/flow.build.log
	$(TXTOP_BUILD)/flow/tx_flow_tb | tee $(TXTOP_BUILD)/flow.log
	grep -q "^PASS tx_flow_tb" $(TXTOP_BUILD)/flow.log
	$(TXTOP_SIM) $(TXTOP_VLT) --Mdir $(TXTOP_BUILD)/merge -o tx_merge_tb $(TX_MERGE_SOURCES) \
	  tb/txtop/tx_merge_tb.sv --top-module tx_merge_tb > $(TXTOP_BUILD)/merge.build.log
	$(TXTOP_BUILD)/merge/tx_merge_tb | tee $(TXTOP_BUILD)/merge.log
	grep -q "^PASS tx_merge_tb" $(TXTOP_BUILD)/merge.log
	$(TXTOP_SIM) $(TXTOP_VLT) --Mdir $(TXTOP_BUILD)/loop -o phy_loop_tb $(ECP5_MODELS) \
	  rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/top/clocks.sv rtl/link/tx_phy.sv \
	  rtl/link/rx_phy.sv tb/txtop/phy_loop_tb.sv --top-module phy_loop_tb > $(TXTOP_BUILD)/loop.build.log
	$(TXTOP_BUILD)/loop/phy_loop_tb | tee $(TXTOP_BUILD)/loop.log
	grep -q "^PASS phy_loop_tb" $(TXTOP_BUILD)/loop.log
	$(TXTOP_SIM) $(TXTOP_VLT) --Mdir $(TXTOP_BUILD)/eye -o rx_eye_tb $(ECP5_MODELS) rtl/pkg/zstd_pkg.sv \
	  rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/top/clocks.sv rtl/link/rx_phy.sv \
	  rtl/link/rx_align.sv tb/txtop/rx_eye_tb.sv --top-module rx_eye_tb > $(TXTOP_BUILD)/eye.build.log
	$(TXTOP_BUILD)/eye/rx_eye_tb | tee $(TXTOP_BUILD)/eye.log
	grep -q "^PASS rx_eye_tb" $(TXTOP_BUILD)/eye.log
	$(TXTOP_SIM) tb/txtop/lint.vlt --Mdir $(TXTOP_BUILD)/slice -o pipe_slice_tb rtl/top/pipe_slice.sv \
	  tb/txtop/pipe_slice_tb.sv --top-module pipe_slice_tb > $(TXTOP_BUILD)/slice.build.log
	$(TXTOP_BUILD)/slice/pipe_slice_tb | tee $(TXTOP_BUILD)/slice.log
	grep -q "^PASS pipe_slice_tb" $(TXTOP_BUILD)/slice.log

SYNTH_JSON := $(SYNTH_BUILD)/zstd_offload_top.json

$(SYNTH_JSON): $(TOP_SOURCES)
	mkdir -p $(SYNTH_BUILD)
	test -f $(ECP5_CELLS)
	rm -f $@
	yosys -q -l $(SYNTH_BUILD)/synth.log -p "read_slang -v $(ECP5_CELLS) $(TOP_SOURCES) --top zstd_offload_top; \
	  synth_ecp5 -top zstd_offload_top -json $@.partial; \
	  tee -q -o $(SYNTH_BUILD)/stat.txt stat"
	! grep -aE "^(ERROR|Warning: (Replacing memory|Resizing cell port|multiple conflicting drivers|Wire .* is used but has no driver))" $(SYNTH_BUILD)/synth.log
	mv $@.partial $@

synth: $(SYNTH_JSON)
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D|EHXPLLL|ODDRX2F|IDDRX2F)$$" $(SYNTH_BUILD)/stat.txt

PACK_LPF ?= $(TOP_LPF)
PACK_LOG ?= $(SYNTH_BUILD)/pack.log

# fails on an unplaced port, an ignored constraint or a resource used beyond the device
pack: $(SYNTH_JSON)
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(PACK_LPF) --json $(SYNTH_JSON) \
	  --pack-only --threads 2 -l $(PACK_LOG) > /dev/null 2>&1 \
	  || { grep -E "^ERROR" $(PACK_LOG); exit 1; }
	@! grep -E "^(ERROR|Warning: (net .* does not exist|.*unconstrained|.*ignoring))" $(PACK_LOG)
	@sed -n '/Device utilisation/,/^$$/p' $(PACK_LOG)
	@/usr/bin/python3 scripts/check_utilisation.py $(PACK_LOG)

# the pack must refuse a constraints file that leaves a port without its site
pack-selftest: $(SYNTH_JSON)
	mkdir -p $(TXTOP_BUILD)/pack
	grep -v 'LOCATE COMP "spi_miso"' $(TOP_LPF) > $(TXTOP_BUILD)/pack/missing_port.lpf
	if nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $(TXTOP_BUILD)/pack/missing_port.lpf \
	     --json $(SYNTH_JSON) --pack-only --threads 2 -l $(TXTOP_BUILD)/pack/missing_port.log \
	     > /dev/null 2>&1; then \
	  echo "pack-selftest: FAIL, a port without a site was packed"; exit 1; fi
	grep -E "^ERROR" $(TXTOP_BUILD)/pack/missing_port.log
