FORMAL_BUILD := $(BUILD)/formal
FULL_RUNS += formal-slot-manager formal-dispatcher formal-mac-rx
.PHONY: formal-slot-manager formal-dispatcher formal-mac-rx

# Both prove the unit cycle equivalent to its version at 36c77ca, which is
# taken from git, so they need the history of the checkout.
formal-slot-manager:
	formal/slot_manager/run.sh $(FORMAL_BUILD)/slot_manager

formal-dispatcher:
	formal/dispatcher/run.sh $(FORMAL_BUILD)/dispatcher small

# mac_rx is proved cycle equivalent to its version at 2f962a1, also from git.
formal-mac-rx:
	formal/mac_rx/run.sh $(FORMAL_BUILD)/mac_rx
