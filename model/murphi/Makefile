# Murphi models of the grant and credit protocol (rumur)

BUILD ?= ../../build/murphi
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O3 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --value-type int32_t \
	--deadlock-detection off --colour off

# Each configuration is a model file with some constants replaced.

# every check but drain, whose liveness pass runs past the time limit
messages_SOURCE = iqr_messages.m
messages_SET = DRAIN_CHECK=false

# drain, with one word of credit per carrier
messages_drain_SOURCE = iqr_messages.m
messages_drain_SET = BUFFER_WORDS=1

# order and drain through a purge, with one run kept
messages_purge_SOURCE = iqr_messages.m
messages_purge_SET = BUFFER_WORDS=1 RUNS=1

# a carrier moved back to a link that still holds its words
messages_move_back_SOURCE = iqr_messages.m
messages_move_back_SET = DRAIN_CHECK=false STAGE_WORDS=2 BUFFER_WORDS=1 BANKS=1

# a purge at the fourth run, with kept and discarded words on one link
messages_purge_move_back_SOURCE = iqr_messages.m
messages_purge_move_back_SET = $(messages_move_back_SET) RUNS=3

# a purge at the second run on two-word queues, which a link can keep refilling
messages_purge_end_SOURCE = iqr_messages.m
messages_purge_end_SET = $(messages_move_back_SET) RUNS=1

# grants, credit and moves over two links (the model's own constants)
pipe_grants_SOURCE = iqr_sched_pipe.m
pipe_grants_SET =

# a purge with one run kept, carrier 0's limit fixed
pipe_purge_SOURCE = iqr_sched_pipe.m
pipe_purge_SET = $(pipe_grants_SET) RUNS=1 LIMIT_WRITES=false

# a purge on two-word queues, the moving carrier alone
pipe_purge_end_SOURCE = iqr_sched_pipe.m
pipe_purge_end_SET = $(pipe_purge_SET) STAGE_WORDS=2 CARRIERS=1 INPUTS=4

# one link's write queues under 12-bit bursts and DSP stalls
pipe_queue_SOURCE = iqr_sched_pipe.m
pipe_queue_SET = LINKS=1 MOVES=false LIMIT_WRITES=false STAGE_WORDS=2 \
	BURST=2 WORD_COST=3 INPUTS=36

# one bank that every read hits, filled at the 16-bit rate
pipe_hot_bank_SOURCE = iqr_sched_pipe.m
pipe_hot_bank_SET = LINKS=1 MOVES=false LIMIT_WRITES=false BANKS=1 STAGE_WORDS=4 \
	BUFFER_WORDS=3 QUEUE_DEPTH=7 BUDGET_MAX=3 BUDGET_GAIN=3 WORD_COST=3

CONFIGS = messages messages_drain messages_purge messages_move_back messages_purge_move_back \
	messages_purge_end \
	pipe_grants pipe_purge pipe_purge_end pipe_queue pipe_hot_bank

# Counterexamples that the models must find
cex_move_SOURCE = iqr_messages.m
cex_move_SET = ORDER=LOWER_LINK

cex_move_pipe_SOURCE = iqr_sched_pipe.m
cex_move_pipe_SET = $(pipe_grants_SET) ORDER=LOWER_LINK

cex_move_back_SOURCE = iqr_messages.m
cex_move_back_SET = $(messages_move_back_SET) ORDER=LINK_AGE

# one run kept, so that a move opens a second, and the order given up there
cex_runs_SOURCE = iqr_messages.m
cex_runs_SET = RUNS=1 PURGE=false

# three runs kept, so that a second move back opens a fourth, and the order given up there
cex_runs_move_back_SOURCE = iqr_messages.m
cex_runs_move_back_SET = $(messages_purge_move_back_SET) PURGE=false

# a purge that delivers its words of unknown order
cex_purge_SOURCE = iqr_messages.m
cex_purge_SET = $(messages_purge_end_SET) DISCARD=false

# the earlier purge end, which a link that keeps reporting keeps away
cex_purge_end_SOURCE = iqr_messages.m
cex_purge_end_SET = $(messages_purge_end_SET) PURGE_END=EMPTY

# discards that start while a kept run waits on another link
cex_early_discard_SOURCE = iqr_sched_pipe.m
cex_early_discard_SET = $(pipe_purge_SET) EARLY_DISCARD=true

# the earlier purge end, which discards the words that the one link left reports
cex_purge_end_pipe_SOURCE = iqr_sched_pipe.m
cex_purge_end_pipe_SET = $(pipe_purge_end_SET) PURGE_END=EMPTY PURGE_WAIT=5

# the discard turn moved one edge after the grant register holds the discard
cex_turn_lag_SOURCE = iqr_sched_pipe.m
cex_turn_lag_SET = $(pipe_purge_end_SET) TURN_LAGS=true

cex_limit_SOURCE = iqr_sched_pipe.m
cex_limit_SET = $(pipe_grants_SET) LIMIT_AT_NEXT_EDGE=true

cex_queue_SOURCE = iqr_sched_pipe.m
cex_queue_SET = $(filter-out QUEUE_DEPTH=%,$(pipe_hot_bank_SET)) QUEUE_DEPTH=6

cex_write_wait_SOURCE = iqr_sched_pipe.m
cex_write_wait_SET = $(pipe_hot_bank_SET) WRITE_WAIT=5

cex_mask_SOURCE = iqr_sched_pipe.m
cex_mask_SET = $(pipe_queue_SET) MASK_GRANTED=false

CEX = cex_move cex_move_pipe cex_move_back cex_runs cex_runs_move_back cex_purge cex_purge_end \
	cex_purge_end_pipe cex_turn_lag cex_early_discard cex_limit cex_mask \
	cex_queue cex_write_wait

set_constants = sed -e '' $(foreach s,$(1),-e 's/^\(  $(word 1,$(subst =, ,$(s))):\).*/\1 $(word 2,$(subst =, ,$(s)));/')

.PHONY: all run cex clean
.SECONDARY:
.SECONDEXPANSION:

all: $(addprefix $(BUILD)/,$(CONFIGS) $(CEX))

$(BUILD)/%.m: $$($$*_SOURCE) Makefile
	@mkdir -p $(BUILD)
	$(call set_constants,$($*_SET)) $< > $@
	@for s in $($*_SET); do grep -q "^  $${s%%=*}: $${s#*=};" $@ || { echo "constant $$s not set"; exit 1; }; done

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

run: all
	@cd $(BUILD) && status=0; for m in $(CONFIGS); do \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) ./$$m > $$m.log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$m.log); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$m.log && ! grep -q '^[[:space:]]*0 states,' $$m.log; then \
	    echo "PASS $$m: $$states, $$((end - start)) s"; \
	  else \
	    echo "FAIL $$m (exit $$rc, see $(BUILD)/$$m.log)"; status=1; \
	  fi; \
	done; exit $$status

cex: all
	@cd $(BUILD) && status=0; for m in $(CEX); do \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) ./$$m > $$m.log 2>&1; rc=$$?; \
	  end=$$(date +%s); \
	  what=$$(grep -A2 'error trace for the error' $$m.log | sed -n 3p | sed 's/^[[:space:]]*//'); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$m.log); \
	  if [ $$rc -eq 1 ] && [ -n "$$what" ]; then \
	    echo "FOUND $$m: $$what ($$states, $$((end - start)) s)"; \
	  else \
	    echo "MISSED $$m (exit $$rc, see $(BUILD)/$$m.log)"; status=1; \
	  fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
