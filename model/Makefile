# Murphi models of the store-pointer and calendar-slot protocol

BUILD ?= $(abspath ../build/model)
THREADS ?= 4
CHECK = BUILD=$(BUILD) THREADS=$(THREADS) ./check.sh

PASSING = pipeline-traffic pipeline-progress pipeline-reset pipeline-hold-once \
          pointers-reset pointers-ingress pointers-four
FAILING = pipeline-entry-gap pipeline-no-hold pipeline-stall pipeline-read-wait \
          pointers-walk-literal

.PHONY: all $(PASSING) $(FAILING) clean

all: $(PASSING) $(FAILING)

# Cycle model

pipeline-traffic:
	$(CHECK) $@ pipeline.m pass CHECK_LIVENESS=0

pipeline-progress:
	$(CHECK) $@ pipeline.m pass POINTERS=2

pipeline-reset:
	$(CHECK) $@ pipeline.m pass POINTERS=2 RESET_LINKS=2 LOCAL_TRAFFIC=0 \
	  CHECK_LIVENESS=0

pipeline-hold-once:
	$(CHECK) $@ pipeline.m pass HOLD_MODE=2 CHECK_LIVENESS=0

pipeline-entry-gap:
	$(CHECK) $@ pipeline.m "placed in a slot its engine has checked" \
	  ENTRY_GAP=3 CHECK_LIVENESS=0

pipeline-no-hold:
	$(CHECK) $@ pipeline.m "port-1 read and port-0 write of one row" \
	  HOLD_MODE=0 CHECK_LIVENESS=0

pipeline-stall:
	$(CHECK) $@ pipeline.m "TX reset walk stalls" \
	  POINTERS=2 RESET_LINKS=2 LOCAL_TRAFFIC=0 CHECK_LIVENESS=0 STALL_LIMIT=5

pipeline-read-wait:
	$(CHECK) $@ pipeline.m "held store read pointer overwritten before its grant" \
	  OTHER_ENGINES=3 CHECK_LIVENESS=0

# Message model

pointers-reset:
	$(CHECK) $@ pointers.m pass

pointers-ingress:
	$(CHECK) $@ pointers.m pass RESET_LINKS=1 INGRESS_DEPTH=2

pointers-four:
	$(CHECK) $@ pointers.m pass POINTERS=4 RESET_LINKS=1 CHECK_LIVENESS=0

pointers-walk-literal:
	$(CHECK) $@ pointers.m "third release in one cycle" \
	  WALK_MODE=1 LOCAL_TRAFFIC=0 CHECK_LIVENESS=0

clean:
	rm -f $(BUILD)/pipeline* $(BUILD)/pointers*
