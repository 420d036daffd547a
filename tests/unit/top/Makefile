# Unit tests of the top-level units (Icarus Verilog)

RTL := ../../../rtl
BUILD ?= ../../../build/top-unit
IVERILOG := iverilog -g2012 -Wall -Wno-timescale

TESTS := reset_sync status_sync ring_node framing tap decoder

reset_sync_SOURCES := reset_sync_tb.v $(RTL)/ofec_reset_sync.v
status_sync_SOURCES := status_sync_tb.v $(RTL)/ofec_status_sync.v $(RTL)/ofec_sync_bit.v
ring_node_SOURCES := ring_node_tb.v $(RTL)/ofec_ring_node.v
framing_SOURCES := framing_tb.v $(RTL)/ofec_input_stage.v $(RTL)/ofec_framing.v
tap_SOURCES := tap_tb.v $(RTL)/ofec_tap.v $(RTL)/ofec_reset_sync.v $(RTL)/ofec_sync_bit.v
decoder_SOURCES := decoder_tb.v engine_stand_in.v \
	$(RTL)/ofec_decoder.v $(RTL)/ofec_reset_sync.v $(RTL)/ofec_input_stage.v \
	$(RTL)/ofec_framing.v $(RTL)/ofec_output_stage.v $(RTL)/ofec_tap.v \
	$(RTL)/ofec_bist_control.v $(RTL)/ofec_sync_bit.v $(RTL)/ofec_ring_node.v \
	$(RTL)/ofec_status_sync.v

.PHONY: all $(TESTS)

all: $(TESTS)

$(TESTS): %: $(BUILD)/%.vvp
	vvp -n $< | tee $(BUILD)/$@.log
	grep -q '^PASS' $(BUILD)/$@.log

$(BUILD)/%.vvp: FORCE
	mkdir -p $(BUILD)
	$(IVERILOG) -o $@ $($*_SOURCES)

FORCE:
