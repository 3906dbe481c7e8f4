# Model checks of the handshake and the record pipeline. They run outside CI.

BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 8
TIMEOUT ?= 300
CHECK   := THREADS=$(THREADS) TIMEOUT=$(TIMEOUT) sh $(CURDIR)/murphi_check.sh

# HANDSHAKE CONFIGURATIONS
# one client with a duplicated COOKIE-ECHO, two clients on one index, a clk
# domain reset with a forged cookie, and a key rewrite with a forged cookie
HANDSHAKE_ONE   :=
HANDSHAKE_TWO   := CLIENT_B=true B_RETRANSMITS=false MAX_DUP=0
HANDSHAKE_RESET := ATTACKER=true RESETS=1 MAX_DUP=0
HANDSHAKE_KEYS  := ATTACKER=true KEY_WRITES=1 MAX_DUP=0

.PHONY: model handshake pipeline counterexamples test clean

model: handshake pipeline

handshake:
	$(CHECK) handshake.m $(BUILD) handshake_one pass $(HANDSHAKE_ONE)
	$(CHECK) handshake.m $(BUILD) handshake_two pass $(HANDSHAKE_TWO)
	$(CHECK) handshake.m $(BUILD) handshake_reset pass $(HANDSHAKE_RESET)
	$(CHECK) handshake.m $(BUILD) handshake_keys pass $(HANDSHAKE_KEYS)

pipeline:
	$(CHECK) pipeline.m $(BUILD) pipeline pass

# Each design rule switched off must give its counterexample again.
counterexamples:
	$(CHECK) handshake.m $(BUILD) no_attempt fail $(HANDSHAKE_ONE) RULE_ATTEMPT=false
	$(CHECK) handshake.m $(BUILD) no_key_valid fail $(HANDSHAKE_RESET) RULE_KEY_VALID=false
	$(CHECK) handshake.m $(BUILD) no_hold_reserve fail $(HANDSHAKE_ONE) RULE_HOLD_RESERVE=false
	$(CHECK) handshake.m $(BUILD) no_sweep_echoed fail $(HANDSHAKE_ONE) RULE_SWEEP_ECHOED=false
	$(CHECK) handshake.m $(BUILD) no_orphan_reply fail $(HANDSHAKE_ONE) RULE_ORPHAN_SHUTDOWN_ACK=false
	$(CHECK) handshake.m $(BUILD) no_echo_once fail $(HANDSHAKE_ONE) ECHO_ONCE_PER_ATTEMPT=false
	$(CHECK) handshake.m $(BUILD) no_release_wait fail $(HANDSHAKE_ONE) RELEASE_AFTER_ECHO=false
	$(CHECK) handshake.m $(BUILD) no_new_tags_after_reset fail $(HANDSHAKE_RESET) NEW_TAGS_AFTER_RESET=false
	$(CHECK) pipeline.m $(BUILD) no_limit_all fail RULE_LIMIT_ALL=false
	$(CHECK) pipeline.m $(BUILD) no_keep_written fail RULE_KEEP_WRITTEN=false
	$(CHECK) pipeline.m $(BUILD) no_release_after_echo fail RULE_RELEASE_AFTER_ECHO=false

test:
	python3 test_model.py

clean:
	rm -rf $(BUILD)
