MODEL_SRC := model/murphi
MODEL_OUT := build/murphi
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300

# $(1) name, $(2) source: generate, compile and run one verifier, log in $(MODEL_OUT)/$(1).log
define murphi_check
rumur --threads $(MODEL_THREADS) --pack-state off -o $(MODEL_OUT)/$(1).c $(2)
cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
endef

# each variant must fail with its own message: the link taking the first resent
# entry of a retry outside the window, counting only the arriving entry when its
# port goes down and keeping its egress register through the link reset, the
# slot-compare bank, first on the undefined read and, with that check off, on the
# count itself, and the order model on the second retirement of a port in both
# head writes, on two retirements into one bank queue and on a port going down
# without counting the entries it holds
# the order model's liveness runs apart at order FIFO depths of 1, because the
# final liveness pass of the verifier is single-threaded
.PHONY: model
model:
	mkdir -p $(MODEL_OUT)

	$(call murphi_check,link,$(MODEL_SRC)/link.m)
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/link > $(MODEL_OUT)/link.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/link.log

	sed 's/^  retry_window_check: true;/  retry_window_check: false;/' $(MODEL_SRC)/link.m > $(MODEL_OUT)/link_window.m
	grep -q "^  retry_window_check: false;" $(MODEL_OUT)/link_window.m
	$(call murphi_check,link_window,$(MODEL_OUT)/link_window.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/link_window > $(MODEL_OUT)/link_window.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "descriptor loaded with the wrong handle" $(MODEL_OUT)/link_window.log

	sed 's/^  down_held_count: true;/  down_held_count: false;/' $(MODEL_SRC)/link.m > $(MODEL_OUT)/link_discard.m
	grep -q "^  down_held_count: false;" $(MODEL_OUT)/link_discard.m
	$(call murphi_check,link_discard,$(MODEL_OUT)/link_discard.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/link_discard > $(MODEL_OUT)/link_discard.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "every entry counted once, acknowledged or discarded" $(MODEL_OUT)/link_discard.log

	sed 's/^  down_withdraw: true;/  down_withdraw: false;/' $(MODEL_SRC)/link.m > $(MODEL_OUT)/link_withdraw.m
	grep -q "^  down_withdraw: false;" $(MODEL_OUT)/link_withdraw.m
	$(call murphi_check,link_withdraw,$(MODEL_OUT)/link_withdraw.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/link_withdraw > $(MODEL_OUT)/link_withdraw.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "descriptor sent after it was discarded" $(MODEL_OUT)/link_withdraw.log

	$(call murphi_check,count_bank,$(MODEL_SRC)/count_bank.m)
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/count_bank > $(MODEL_OUT)/count_bank.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/count_bank.log

	sed 's/^  bypass_by_row: true;/  bypass_by_row: false;/' $(MODEL_SRC)/count_bank.m > $(MODEL_OUT)/count_bank_slots.m
	grep -q "^  bypass_by_row: false;" $(MODEL_OUT)/count_bank_slots.m
	$(call murphi_check,count_bank_slots,$(MODEL_OUT)/count_bank_slots.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/count_bank_slots > $(MODEL_OUT)/count_bank_slots.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "update used undefined sram data" $(MODEL_OUT)/count_bank_slots.log

	sed 's/^  undefined_read_check: true;/  undefined_read_check: false;/' $(MODEL_OUT)/count_bank_slots.m > $(MODEL_OUT)/count_bank_slots_value.m
	grep -q "^  undefined_read_check: false;" $(MODEL_OUT)/count_bank_slots_value.m
	$(call murphi_check,count_bank_slots_value,$(MODEL_OUT)/count_bank_slots_value.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/count_bank_slots_value > $(MODEL_OUT)/count_bank_slots_value.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "count differs from sets minus decrements" $(MODEL_OUT)/count_bank_slots_value.log

	$(call murphi_check,order,$(MODEL_SRC)/order.m)
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/order > $(MODEL_OUT)/order.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/order.log

	sed 's/^  liveness_check: false;/  liveness_check: true;/; s/^  slice_depth: 2;/  slice_depth: 1;/; s/^  top_depth: 2;/  top_depth: 1;/' \
	  $(MODEL_SRC)/order.m > $(MODEL_OUT)/order_live.m
	grep -q "^  liveness_check: true;" $(MODEL_OUT)/order_live.m
	grep -q "^  slice_depth: 1;" $(MODEL_OUT)/order_live.m
	grep -q "^  top_depth: 1;" $(MODEL_OUT)/order_live.m
	$(call murphi_check,order_live,$(MODEL_OUT)/order_live.m)
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/order_live > $(MODEL_OUT)/order_live.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/order_live.log

	sed 's/^  both_check: true;/  both_check: false;/' $(MODEL_SRC)/order.m > $(MODEL_OUT)/order_both.m
	grep -q "^  both_check: false;" $(MODEL_OUT)/order_both.m
	$(call murphi_check,order_both,$(MODEL_OUT)/order_both.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/order_both > $(MODEL_OUT)/order_both.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "slice retired a write before every member acknowledged it" $(MODEL_OUT)/order_both.log

	sed 's/^  same_bank_check: true;/  same_bank_check: false;/' $(MODEL_SRC)/order.m > $(MODEL_OUT)/order_bank.m
	grep -q "^  same_bank_check: false;" $(MODEL_OUT)/order_bank.m
	$(call murphi_check,order_bank,$(MODEL_OUT)/order_bank.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/order_bank > $(MODEL_OUT)/order_bank.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "bank queue overflow" $(MODEL_OUT)/order_bank.log

	sed 's/^  down_held_count: true;/  down_held_count: false;/' $(MODEL_SRC)/order.m > $(MODEL_OUT)/order_discard.m
	grep -q "^  down_held_count: false;" $(MODEL_OUT)/order_discard.m
	$(call murphi_check,order_discard,$(MODEL_OUT)/order_discard.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/order_discard > $(MODEL_OUT)/order_discard.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "acknowledged counts match the acknowledgements" $(MODEL_OUT)/order_discard.log
