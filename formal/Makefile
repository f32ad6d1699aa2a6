BUILD ?= ../build/formal
RUN = BUILD=$(BUILD) THREADS=$(THREADS) ./rumur_run.sh
# counterexample runs on one thread, so that the first error found is always the same
RUN1 = BUILD=$(BUILD) THREADS=1 ./rumur_run.sh
THREADS ?= 2

MESSAGE = link_message.m
PIPELINE = dispatch_pipeline.m

message_runs = msg_portset msg_channels msg_link msg_bursts \
               msg_spec_capture msg_spec_pending msg_spec_early
pipeline_runs = pipe_tx2 pipe_dr1 pipe_tx4 pipe_rx \
                pipe_seed_free pipe_seed_close pipe_seed_push

.PHONY: all message pipeline reference clean $(message_runs) $(pipeline_runs)

all:
	$(MAKE) -j2 message
	$(MAKE) -j2 pipeline
	$(MAKE) reference

message: $(message_runs)
pipeline: $(pipeline_runs)

reference:
	python3 ../model/d2d_reference.py --selftest

# link rules, one channel both ways
one_channel = NCHAN=1 TRAFFIC=0 FULLSOURCE=true

msg_link:
	$(RUN) $(MESSAGE) $@ pass $(one_channel) BUDGET=1 DISABLE=false
msg_portset:
	$(RUN) $(MESSAGE) $@ pass $(one_channel) BUDGET=0 DISABLE=true
msg_channels:
	$(RUN) $(MESSAGE) $@ pass NCHAN=2 TRAFFIC=2 FULLSOURCE=true BUDGET=1 DISABLE=false
msg_bursts:
	$(RUN) $(MESSAGE) $@ pass NCHAN=1 TRAFFIC=2 FULLSOURCE=false BUDGET=1 DISABLE=true

# the specification's own readings, each with its counterexample
msg_spec_capture:
	$(RUN1) $(MESSAGE) $@ 'invariant "credits, messages in flight and receive entries fit the buffer" failed' \
	  $(one_channel) BUDGET=1 DISABLE=false FIX_INIT_CAPTURE=false
msg_spec_pending:
	$(RUN1) $(MESSAGE) $@ 'receive buffer written when full' \
	  $(one_channel) BUDGET=1 DISABLE=false PENDING_CLEAR_AT_RX=true OWNERSHIP=false
msg_spec_early:
	$(RUN1) $(MESSAGE) $@ 'data flit in INIT before the init flit of its port' \
	  $(one_channel) BUDGET=1 DISABLE=false STRICT_EARLY=true

pipe_tx2:
	$(RUN) $(PIPELINE) $@ pass NPORT=2 BEATS=8 BUF=2 CREDIT_REQ=1 CREDIT_RSP=1 DR1=false
pipe_dr1:
	$(RUN) $(PIPELINE) $@ pass NPORT=2 BEATS=2 BUF=3 CREDIT_REQ=1 CREDIT_RSP=2
pipe_tx4:
	$(RUN) $(PIPELINE) $@ pass NPORT=4 BEATS=2 BUF=2 CREDIT_REQ=1 CREDIT_RSP=1 DR1=false
pipe_rx:
	$(RUN) $(PIPELINE) $@ pass NPORT=4 BEATS=8 RX=true DR1=false

# seeded errors, each of which a check must catch
pipe_seed_free:
	$(RUN1) $(PIPELINE) $@ 'flit buffer overrun at a port' \
	  NPORT=2 BEATS=8 BUF=2 CREDIT_REQ=1 CREDIT_RSP=1 DR1=false SEED_EARLY_FREE=true
pipe_seed_close:
	$(RUN1) $(PIPELINE) $@ 'an open flit stalled' \
	  NPORT=2 BEATS=2 BUF=3 CREDIT_REQ=1 CREDIT_RSP=2 SEED_GREEDY_CLOSE=true
pipe_seed_push:
	$(RUN1) $(PIPELINE) $@ 'two ports drive the rx outputs in one cycle' NPORT=4 BEATS=8 RX=true DR1=false SEED_PUSH_EVERY_CYCLE=true

clean:
	rm -rf $(BUILD)
