# MURPHI MODELS

FORMAL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FORMAL_BUILD ?= build/formal

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16 -std=c11
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_SET_BYTES ?= 1073741824
MODEL_PYTHON ?= python3
MODEL_RUN = $(MODEL_PYTHON) $(FORMAL_DIR)/run_model.py --time-limit $(MODEL_TIME_LIMIT)

# CONFIGURATIONS
# Each has a model, constants to override and, for a counterexample, the
# message that the verifier must stop on.

MODEL_PASS := subcmd_parent ingress_pipeline ingress_pipeline_eco
MODEL_CEX := cex_digest_order cex_abort_issue cex_empty_group cex_repeated_pdu \
             cex_abort_header cex_abort_issue_pipeline cex_bypass_at_check \
             cex_eco_credit_hold cex_eco_clear_first

subcmd_parent.model := subcmd_parent
ingress_pipeline.model := ingress_pipeline
ingress_pipeline_eco.model := ingress_pipeline
ingress_pipeline_eco.set := ECO_FALLBACK=true

cex_digest_order.model := subcmd_parent
cex_digest_order.set := FIX_DIGEST_ORDER=false ERRORS=false
cex_digest_order.expect := completion ahead of a data digest result

cex_abort_issue.model := subcmd_parent
cex_abort_issue.set := FIX_ABORT_WAIT_ISSUE=false
cex_abort_issue.expect := disabled connection holds nothing

cex_empty_group.model := subcmd_parent
cex_empty_group.set := FIX_EMPTY_GROUP=false
cex_empty_group.expect := deadlock

cex_repeated_pdu.model := subcmd_parent
cex_repeated_pdu.set := FIX_DATAO_CHECK=false
cex_repeated_pdu.expect := good completion with bytes never written

cex_abort_header.model := ingress_pipeline
cex_abort_header.set := FIX_ABORT_WAIT_HEADERS=false
cex_abort_header.expect := bytes counted as both lost and placed

cex_abort_issue_pipeline.model := ingress_pipeline
cex_abort_issue_pipeline.set := FIX_ABORT_WAIT_ISSUE=false
cex_abort_issue_pipeline.expect := abort leaves bytes unaccounted

cex_bypass_at_check.model := ingress_pipeline
cex_bypass_at_check.set := BYPASS_AT_READ=false
cex_bypass_at_check.expect := entry read collided with a write and the bypass missed it

cex_eco_credit_hold.model := ingress_pipeline
cex_eco_credit_hold.set := ECO_FALLBACK=true FIX_ECO_CREDIT_HOLD=false
cex_eco_credit_hold.expect := no debit or credit lost

cex_eco_clear_first.model := ingress_pipeline
cex_eco_clear_first.set := ECO_FALLBACK=true FIX_ECO_CLEAR_FIRST=false
cex_eco_clear_first.expect := underflowed row not cleared in the next cycle

# GENERATED VERIFIERS

define MODEL_VERIFIER
$(FORMAL_BUILD)/$(1).m: $(FORMAL_DIR)/$($(1).model).m $(FORMAL_DIR)/model.mk
	@mkdir -p "$$$$(readlink -m $$(@D))"
	cp $$< $$@.tmp
	@for setting in $($(1).set); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name: *\)[a-z]*;/\1$$$$value;/" $$@.tmp; \
	  grep -q "^  $$$$name: *$$$$value;" $$@.tmp \
	    || { echo "$(1): constant $$$$name not found in $$<"; exit 1; }; \
	done
	mv $$@.tmp $$@

$(FORMAL_BUILD)/$(1).c: $(FORMAL_BUILD)/$(1).m | model-tool
	$(RUMUR) --quiet --threads $(if $(filter cex_%,$(1)),1,$(MODEL_THREADS)) --deadlock-detection stuck \
	  --set-capacity $(MODEL_SET_BYTES) --output $$@ $$<

$(FORMAL_BUILD)/$(1).verifier: $(FORMAL_BUILD)/$(1).c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread
endef

$(foreach config,$(MODEL_PASS) $(MODEL_CEX),$(eval $(call MODEL_VERIFIER,$(config))))

.PHONY: model model-cex model-deps model-tool model-clean

# RUNS
# One model at a time, since each verifier takes MODEL_THREADS cores.

model: $(foreach config,$(MODEL_PASS),$(FORMAL_BUILD)/$(config).verifier)
	@status=0; \
	$(foreach config,$(MODEL_PASS),$(MODEL_RUN) $(FORMAL_BUILD)/$(config).verifier || status=1;) \
	exit $$status

model-cex: $(foreach config,$(MODEL_CEX),$(FORMAL_BUILD)/$(config).verifier)
	@status=0; \
	$(foreach config,$(MODEL_CEX),$(MODEL_RUN) --expect '$($(config).expect)' $(FORMAL_BUILD)/$(config).verifier || status=1;) \
	exit $$status

model-tool:
	@command -v $(RUMUR) > /dev/null \
	  || { echo "$(RUMUR) not found, run 'make model-deps'"; exit 1; }

model-deps:
	command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }

model-clean:
	rm -rf $(FORMAL_BUILD)
