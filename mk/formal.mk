FORMAL_BUILD := $(BUILD)/formal
.PHONY: formal-slot-manager

formal-slot-manager:
	formal/slot_manager/run.sh $(FORMAL_BUILD)/slot_manager
