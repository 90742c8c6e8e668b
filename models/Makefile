# ==============================================================================
# Makefile
# Murphi models of the accumulator bank
# ==============================================================================

RUMUR    ?= rumur
CC       ?= cc
THREADS  := 2
CFLAGS   := -O2 -mcx16
LDLIBS   := -lpthread
BUILD    ?= $(abspath $(CURDIR)/../build/models)

MODELS   := bank_requests bank_pipeline
VARIANTS := 1 2 3

# ------------------------------------------------------------------------------
# Expected failure of each faulty variant
# ------------------------------------------------------------------------------

expect.bank_requests-1 := retire returned a wrong sum
expect.bank_requests-2 := contribution to a word that is being retired
expect.bank_requests-3 := retire returned a wrong sum
expect.bank_pipeline-1 := retire returned a wrong sum
expect.bank_pipeline-2 := retire returned a wrong sum
expect.bank_pipeline-3 := retire returned a wrong sum

PASS := $(MODELS:%=$(BUILD)/%-0.pass)
FAIL := $(foreach m,$(MODELS),$(VARIANTS:%=$(BUILD)/$(m)-%.fail))

.PHONY: all model clean
.SECONDEXPANSION:
.SECONDARY:

all model: $(PASS) $(FAIL)
	@grep -h 'RESULT' $(PASS) $(FAIL)

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Variant source, verifier, run
# ------------------------------------------------------------------------------

# The variant number replaces the VARIANT constant, and a source that still
# reads 0 for another variant is refused so that no faulty run checks the
# specified bank by mistake.
$(BUILD)/%.m: $$(word 1,$$(subst -, ,$$*)).m | $(BUILD)
	sed 's/^\(  VARIANT *: \)0;/\1$(word 2,$(subst -, ,$*));/' $< > $@
	grep -q '^  VARIANT *: $(word 2,$(subst -, ,$*));' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --quiet --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< $(LDLIBS)

$(BUILD)/%-0.pass: $(BUILD)/%-0.bin
	@start=$$(date +%s); \
	status=0; $< > $(BUILD)/$*-0.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*-0.log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*-0.log; then \
	  sed -n '/error trace for/,/^$$/p' $(BUILD)/$*-0.log; \
	  echo "RESULT $* FAIL ($$states, $$((end - start)) s)"; exit 1; \
	fi; \
	echo "RESULT $* pass ($$states, $$((end - start)) s)" | tee $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	@status=0; $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log \
	   || ! grep -q '$(expect.$*)' $(BUILD)/$*.log; then \
	  echo "RESULT $* faulty variant not caught"; exit 1; \
	fi; \
	echo "RESULT $* caught: $(expect.$*) ($$(grep -c 'fired\.' $(BUILD)/$*.log) steps)" | tee $@

clean:
	rm -rf $(BUILD)
