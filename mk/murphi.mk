# Murphi models of the download and pass protocol, run outside CI.
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_RUN := python3 model/murphi/run.py --build $(MURPHI_BUILD)

.PHONY: model model-counterexamples

model: model-counterexamples
	$(MURPHI_RUN) model/murphi/message.m model/murphi/pipeline.m

# Each settled rule, set back, must give its counterexample again. A replay
# runs on one verifier thread, twice, and both runs must print the same trace,
# because with more threads the first error depends on which thread gets there.
MURPHI_REPLAY := $(MURPHI_RUN) --threads 1 --repeat 2

model-counterexamples:
	$(MURPHI_REPLAY) model/murphi/message.m --set CARRY_UNSERVED=false \
	    --expect-error "sync takes another die's pass"
	$(MURPHI_REPLAY) model/murphi/message.m --set DRAIN_BEFORE_EMPTY=false \
	    --expect-error "reader never on a slot under download"
	$(MURPHI_REPLAY) model/murphi/message.m --set FLUSH_TAKES_SYNCS=false \
	    --expect-error "granted passes are counted"
	$(MURPHI_REPLAY) model/murphi/message.m --set TABLE_COMPLETE=false \
	    --expect-error "band end for an empty slot has no row"
	$(MURPHI_REPLAY) model/murphi/pipeline.m --set DRAIN_BEFORE_EMPTY=false \
	    --expect-error "reader only on the rendering slot"
	$(MURPHI_REPLAY) model/murphi/pipeline.m --set APPLY_BUBBLE=false \
	    --expect-error "restart of the slot itself"
	$(MURPHI_RUN) model/murphi/pipeline.m --set ENTRY_CATCH_UP=false \
	    --expect-error "START sequence compare out of date"
