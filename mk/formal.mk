FORMAL_BUILD := $(BUILD)/formal
FULL_RUNS += formal-slot-manager formal-dispatcher formal-mac-rx
.PHONY: formal-slot-manager formal-dispatcher formal-mac-rx

# Each proof compares two fixed commits that it takes from git, so it needs
# the history of the checkout: slot_manager and the dispatcher at 36c77ca
# against e9a19c9, mac_rx at 2f962a1 against e9a19c9. The dispatcher's flag
# assertions are also proved on its file in the working tree.
formal-slot-manager:
	formal/slot_manager/run.sh $(FORMAL_BUILD)/slot_manager

formal-dispatcher:
	formal/dispatcher/run.sh $(FORMAL_BUILD)/dispatcher small

formal-mac-rx:
	formal/mac_rx/run.sh $(FORMAL_BUILD)/mac_rx
