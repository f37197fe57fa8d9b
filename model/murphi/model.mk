# ============================================================================
# model.mk  --  Murphi model checks run by make model
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/murphi
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# Configurations
MODEL_CHECKS := credit_link \
                credit_link_plan \
                credit_link_drain_only \
                credit_link_drain_only_credits \
                credit_link_blocked_output \
                bank_pipeline \
                bank_pipeline_plan \
                bank_pipeline_same_edge \
                bank_pipeline_head_two \
                bank_pipeline_buffer_four

# Settled rules, which must pass
credit_link.model                      := credit_link
credit_link.edit                       :=
credit_link.expect                     := PASS

bank_pipeline.model                    := bank_pipeline
bank_pipeline.edit                     :=
bank_pipeline.expect                   := PASS

# Earlier rules, each of which must fail with its counterexample.  The
# throughput cases exempt 20 cycles to show that the loss of rate persists.
credit_link_plan.model                 := credit_link
credit_link_plan.edit                  := s/^  LINK_RULE        : 2;/  LINK_RULE        : 0;/
credit_link_plan.expect                := transmit credits exceed the receive FIFO

credit_link_drain_only.model           := credit_link
credit_link_drain_only.edit            := s/^  LINK_RULE        : 2;/  LINK_RULE        : 1;/
credit_link_drain_only.expect          := link drop answers an answering drop

credit_link_drain_only_credits.model   := credit_link
credit_link_drain_only_credits.edit    := s/^  LINK_RULE        : 2;/  LINK_RULE        : 1;/; /assert !m.answer/d
credit_link_drain_only_credits.expect  := transmit credits exceed the receive FIFO

credit_link_blocked_output.model       := credit_link
credit_link_blocked_output.edit        := s/^  DRAIN_WHILE_DOWN : true;/  DRAIN_WHILE_DOWN : false;/
credit_link_blocked_output.expect      := deadlock

bank_pipeline_plan.model               := bank_pipeline
bank_pipeline_plan.edit                := s/^  BYPASS_RULE   : 2;/  BYPASS_RULE   : 0;/; s/^  EXEMPT_CYCLES : 3;/  EXEMPT_CYCLES : 20;/
bank_pipeline_plan.expect              := bank misses a cycle after the stall ends

bank_pipeline_same_edge.model          := bank_pipeline
bank_pipeline_same_edge.edit           := s/^  BYPASS_RULE   : 2;/  BYPASS_RULE   : 1;/
bank_pipeline_same_edge.expect         := every record delivered once the pipeline drains

bank_pipeline_head_two.model           := bank_pipeline
bank_pipeline_head_two.edit            := s/^  HEAD_DEPTH    : 3;/  HEAD_DEPTH    : 2;/; s/^  EXEMPT_CYCLES : 3;/  EXEMPT_CYCLES : 20;/
bank_pipeline_head_two.expect          := bank misses a cycle after the stall ends

bank_pipeline_buffer_four.model        := bank_pipeline
bank_pipeline_buffer_four.edit         := s/^  BUFFER_DEPTH  : 5;/  BUFFER_DEPTH  : 4;/
bank_pipeline_buffer_four.expect       := bank misses a cycle after the stall ends

# The message model ends every path in an idle rule, the clocked model never stops
credit_link.deadlock                   := stuck
bank_pipeline.deadlock                 := off

# Counterexamples run on one thread so that the trace is the shortest one
model_threads = $(if $(filter PASS,$($(1).expect)),,--threads 1)

MODEL_RESULTS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_CHECKS)))

.PHONY: model model-clean model-always

model: $(MODEL_RESULTS)
	@cat $(MODEL_RESULTS)

model-clean:
	rm -rf $(MODEL_BUILD)

# A check passes only with the expected outcome inside the time limit
$(MODEL_BUILD)/%.result: model-always
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	sed -e '$($*.edit)' $(MODEL_SOURCE)/$($*.model).m > $(MODEL_BUILD)/$*.m
	@if [ -n '$($*.edit)' ] && cmp -s $(MODEL_SOURCE)/$($*.model).m $(MODEL_BUILD)/$*.m; then \
	  echo "$*: the edit matches no line of $($*.model).m"; exit 1; \
	fi
	rumur --quiet --deadlock-detection $($($*.model).deadlock) $(call model_threads,$*) \
	  --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states' $(MODEL_BUILD)/$*.log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ "$($*.expect)" = PASS ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "$*: failed, see $(MODEL_BUILD)/$*.log"; exit 1; \
	  fi; \
	  outcome="no error"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.log; then \
	    echo "$*: expected counterexample '$($*.expect)' not found"; exit 1; \
	  fi; \
	  outcome="counterexample: $($*.expect)"; \
	fi; \
	printf '%-32s %-18s %4s s   %s\n' $* "$$states" $$seconds "$$outcome" > $@
