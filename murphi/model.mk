# Murphi models of the link protocol and the transmit replay pipeline

MODEL_NAMES := link_protocol tx_replay_pipeline
MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model

# Run every model, print its outcome, and fail afterwards if any failed.
model:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name: generating and compiling the checker"; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$$name.c murphi/$$name.m && \
	  cc -std=c11 -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || { failed=1; echo "model $$name: FAIL (checker not built)"; continue; }; \
	  echo "model $$name: checking, at most $(MODEL_SECONDS) s"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_DIR)/$$name.log | tail -n 1 | awk '{print $$1}'); \
	  if [ $$status -eq 124 ]; then \
	    failed=1; echo "model $$name: FAIL (ran past $(MODEL_SECONDS) s)"; \
	  elif [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: PASS, $$states states, $$seconds s"; \
	  else \
	    failed=1; echo "model $$name: FAIL after $$seconds s, see $(MODEL_DIR)/$$name.log"; \
	    grep -E 'failed|violated|not hit|error' $(MODEL_DIR)/$$name.log | grep -v 'error(s) found' | head -n 5; \
	  fi; \
	done; \
	exit $$failed
