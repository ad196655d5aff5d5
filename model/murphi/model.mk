MODEL_SRC := model/murphi
MODEL_OUT := build/murphi
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300

# $(1) name, $(2) source: generate, compile and run one verifier, log in $(MODEL_OUT)/$(1).log
define model_check
rumur --threads $(MODEL_THREADS) --pack-state off -o $(MODEL_OUT)/$(1).c $(2)
cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
endef

# the slot-compare variant must fail, first on the undefined read and, with that
# check off, on the count itself
.PHONY: model
model:
	mkdir -p $(MODEL_OUT)

	$(call model_check,link,$(MODEL_SRC)/link.m)
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/link > $(MODEL_OUT)/link.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/link.log

	$(call model_check,count_bank,$(MODEL_SRC)/count_bank.m)
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/count_bank > $(MODEL_OUT)/count_bank.log 2>&1
	grep -q "No error found" $(MODEL_OUT)/count_bank.log

	sed 's/^  bypass_by_row: true;/  bypass_by_row: false;/' $(MODEL_SRC)/count_bank.m > $(MODEL_OUT)/count_bank_slots.m
	grep -q "^  bypass_by_row: false;" $(MODEL_OUT)/count_bank_slots.m
	$(call model_check,count_bank_slots,$(MODEL_OUT)/count_bank_slots.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/count_bank_slots > $(MODEL_OUT)/count_bank_slots.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "update used undefined sram data" $(MODEL_OUT)/count_bank_slots.log

	sed 's/^  undefined_read_check: true;/  undefined_read_check: false;/' $(MODEL_OUT)/count_bank_slots.m > $(MODEL_OUT)/count_bank_slots_value.m
	grep -q "^  undefined_read_check: false;" $(MODEL_OUT)/count_bank_slots_value.m
	$(call model_check,count_bank_slots_value,$(MODEL_OUT)/count_bank_slots_value.m)
	status=0; timeout $(MODEL_LIMIT) $(MODEL_OUT)/count_bank_slots_value > $(MODEL_OUT)/count_bank_slots_value.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -q "count differs from sets minus decrements" $(MODEL_OUT)/count_bank_slots_value.log
