# MURPHI MODELS OF THE MISS PROTOCOL

MODEL_DIR := build/model

.PHONY: model model-mutants

# The two models run one after the other, each on four threads and for at most five minutes.
model: $(MODEL_DIR)/miss_messages $(MODEL_DIR)/tag_pipeline
	timeout 300 $(MODEL_DIR)/miss_messages > $(MODEL_DIR)/miss_messages.log 2>&1 || { tail -n 40 $(MODEL_DIR)/miss_messages.log; echo "miss_messages failed or ran past five minutes"; exit 1; }
	grep -A 5 "^Status" $(MODEL_DIR)/miss_messages.log
	timeout 300 $(MODEL_DIR)/tag_pipeline > $(MODEL_DIR)/tag_pipeline.log 2>&1 || { tail -n 40 $(MODEL_DIR)/tag_pipeline.log; echo "tag_pipeline failed or ran past five minutes"; exit 1; }
	grep -A 5 "^Status" $(MODEL_DIR)/tag_pipeline.log

$(MODEL_DIR)/%: formal/%.m
	@command -v rumur > /dev/null || { echo "rumur not found, install it with apt-get install rumur"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads 4 --deadlock-detection stuck --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# Every mutant in formal/mutants.txt must make its model fail with the error it names.
model-mutants:
	bash formal/mutants.sh $(MODEL_DIR)
