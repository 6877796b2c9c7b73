MODEL_BUILD := build/model
MODEL_THREADS := 4

# counterexamples as model/CONSTANT=value/..., each must fail
MODEL_VARIANTS := \
	segment_protocol/COUNT_QUEUED=false/FAULTS=false \
	segment_protocol/COUNT_COPIES=false \
	segment_protocol/RESERVE=2/FAULTS=false \
	carry_pipeline/WRITE_DELAY=1 \
	carry_pipeline/FORWARD_WRITES=false

# name, source, rumur options
define model_check
	rumur --threads $(MODEL_THREADS) $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || true
	@grep -q "No error found" $(MODEL_BUILD)/$(1).log || \
	  { grep -A 3 "error trace for" $(MODEL_BUILD)/$(1).log; grep "not hit" $(MODEL_BUILD)/$(1).log; \
	    echo "model $(1) failed, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@echo "model $(1) passed: $$(grep 'states, ' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//')"
endef

.PHONY: model model-variants

model:
	@command -v rumur > /dev/null || { echo "rumur not found, it comes with the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(call model_check,segment_protocol,model/segment_protocol.m,)
	sed 's/^  ALLOW_VIOLATION: false;/  ALLOW_VIOLATION: true;/' model/segment_protocol.m > $(MODEL_BUILD)/segment_violation.m
	@grep -q "^  ALLOW_VIOLATION: true;" $(MODEL_BUILD)/segment_violation.m
	$(call model_check,segment_violation,$(MODEL_BUILD)/segment_violation.m,--deadlock-detection off)
	$(call model_check,carry_pipeline,model/carry_pipeline.m,)

model-variants:
	@command -v rumur > /dev/null || { echo "rumur not found, it comes with the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for variant in $(MODEL_VARIANTS); do \
	  model=$${variant%%/*}; \
	  out=$(MODEL_BUILD)/variant_$$(echo $$variant | tr '/=' '__'); \
	  cp model/$$model.m $$out.m; \
	  for setting in $$(echo $${variant#*/} | tr '/' ' '); do \
	    constant=$${setting%%=*}; \
	    value=$${setting#*=}; \
	    sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $$out.m; \
	    grep -q "^  $$constant: $$value;" $$out.m || { echo "$$constant not found in $$model"; exit 1; }; \
	  done; \
	  rumur --threads $(MODEL_THREADS) --output $$out.c $$out.m || exit 1; \
	  cc -O2 -mcx16 -o $$out $$out.c -lpthread || exit 1; \
	  $$out > $$out.log 2>&1; \
	  if grep -q "No error found" $$out.log; then echo "$$variant passed, a counterexample was expected"; exit 1; fi; \
	  echo "$$variant: $$(grep -A 2 'error trace for' $$out.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
