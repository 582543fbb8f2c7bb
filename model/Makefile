BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 300
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

RUNS := escape-frames escape-entries pipeline

.PHONY: all clean rumur
all: $(RUNS:%=$(BUILD)/%.log)

rumur:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur > /dev/null || { echo "rumur is missing (Debian package rumur)"; exit 1; }

$(BUILD):
	mkdir -p $@

# SIZES
# two frames of one bank compete for a single table entry
$(BUILD)/escape-frames.m: escape.m | $(BUILD)
	cp $< $@

# one frame over two entries, with room for two pending ops of each kind
$(BUILD)/escape-entries.m: escape.m | $(BUILD)
	sed -e 's/^  FRAMES: .*/  FRAMES: 1;/' \
	    -e 's/^  ENTRIES: .*/  ENTRIES: 2;/' \
	    -e 's/^  SLOTS: .*/  SLOTS: 4;/' \
	    -e 's/^  QUEUE_DEPTH: .*/  QUEUE_DEPTH: 2;/' \
	    -e 's/^  FIFO_DEPTH: .*/  FIFO_DEPTH: 2;/' \
	    -e 's/^  PENDING_LIMIT: .*/  PENDING_LIMIT: 2;/' $< > $@

$(BUILD)/pipeline.m: pipeline.m | $(BUILD)
	cp $< $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m | rumur
	rumur --threads $(THREADS) --deadlock-detection stuttering --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that is cut off by the time limit fails like one that finds an error.
$(BUILD)/%.log: $(BUILD)/%.bin
	@if timeout $(TIME_LIMIT) $< > $@.part 2>&1 && grep -q "No error found" $@.part; then \
	  mv $@.part $@; \
	  echo "$*: $$(grep -A2 'State Space Explored' $@ | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	else \
	  grep -v "^[[:space:]]*thread" $@.part | tail -n 60; \
	  echo "$*: FAILED"; \
	  exit 1; \
	fi

clean:
	rm -rf $(BUILD)
