# Murphi models of the download and pass protocol, run outside CI.
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_RUN := python3 model/murphi/run.py --build $(MURPHI_BUILD)

.PHONY: model model-counterexamples

model: model-counterexamples
	$(MURPHI_RUN) model/murphi/message.m model/murphi/pipeline.m

# Each settled rule, set back, must give its counterexample again.
model-counterexamples:
	$(MURPHI_RUN) model/murphi/message.m --set CARRY_UNSERVED=false \
	    --expect-error "sync takes another die's pass"
	$(MURPHI_RUN) model/murphi/message.m --set DRAIN_BEFORE_EMPTY=false \
	    --expect-error "reader never on a slot under download"
	$(MURPHI_RUN) model/murphi/message.m --set FLUSH_TAKES_SYNCS=false \
	    --expect-error "granted passes are counted"
	$(MURPHI_RUN) model/murphi/message.m --set TABLE_COMPLETE=false \
	    --expect-error "band end for an empty slot has no row"
	$(MURPHI_RUN) model/murphi/pipeline.m --set DRAIN_BEFORE_EMPTY=false \
	    --expect-error "reader only on the rendering slot"
	$(MURPHI_RUN) model/murphi/pipeline.m --set APPLY_BUBBLE=false \
	    --expect-error "restart of the slot itself"
	$(MURPHI_RUN) model/murphi/pipeline.m --set ENTRY_CATCH_UP=false \
	    --expect-error "START sequence compare out of date"
